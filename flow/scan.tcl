# Scan flop swap: every DFFHQNx1 becomes an SDFHx1 with SE on scan_en

source flow/setup.tcl

load_checkpoint $build/3_pdn.odb

set block [ord::get_db_block]
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { fail "no scan_en net" }

# SDFHx1 has the pins of DFFHQNx1 and two more, so odb can't swap the
# master in place. Each flop is rebuilt under its own name. Until the chains
# are stitched after placement, SI takes the flop's own QN. That keeps every
# SI pin timed and gives QN the one scan load it will carry in a chain.
# The SRAM hold after a shift must load a 1 during the shift, so its SI sits
# on scan_en itself and the stitch leaves it off the chains.
set unchained {after_shift$_DFF_P_}
set found_unchained 0
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $plain} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$name in $unchained} {
    [$flop findITerm SI] connect $scan_enable
    incr found_unchained
  } else {
    [$flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
if {$found_unchained != [llength $unchained]} { fail "found $found_unchained of the flops $unchained" }
global_connect
puts "swapped $swapped flops to SDFHx1"

set left [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFFHQNx1*]]
if {$left} { fail "$left DFFHQNx1 flops left" }

save_checkpoint 4_1_scan
