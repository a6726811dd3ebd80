# Clock pins that the routed layout leaves slow

# The tree stage splits a wide leaf into groups by position, and a group can
# straddle a macro. In run 13 the legalizer put one such group buffer of the
# ring's settings branch west of a membrane macro, and it drove its second
# register 41 um away, 62.1 ps of slew at TT against the limit of 60. A
# register whose clock pin reads over clock_pin_slew at SS here gets a buffer
# of its own beside it, fed from the net above its driver, so it keeps its
# depth in the tree. The changed nets, those of the cells around the new
# buffers and the scan-enable nets are routed again.

source flow/setup.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_clock_settings.tcl
source flow/post_place.tcl
source flow/registers.tcl

load_clocked $build/6_3_eco.odb $build/6_3_eco.spef
set block [ord::get_db_block]
report_corners 6_3_clock_before

proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}
}

# slow sinks and the net above their driver
set slow {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set inst [$driver getInst]
  if {![is_repeater $inst]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_repeater [$iterm getInst]]} continue
    set slew [pin_slew $iterm]
    if {$slew > $clock_pin_slew} {
      lappend slow [list $iterm [[$inst findITerm A] getNet] $slew]
    }
  }
}

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

set touched {}
set new_buffers {}
set index 0
foreach item $slow {
  lassign $item iterm feed slew
  set sink [$iterm getInst]
  set old [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pin_buffer] "clock_pin_buffer$index"]
  set net [odb::dbNet_create $block "clock_pin$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [$sink getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $feed $old $net
  lappend new_buffers $buffer
  puts [format "eco_clock: %s read %.1f ps at SS, now behind %s" [$sink getName] $slew [$buffer getName]]
  incr index
}
puts "eco_clock: $index clock pins given a buffer"
global_connect

# Only the new buffers move, with a free site on each side. A first try
# that let a buffer abut the routed cells stopped the router on a
# neighbour's pin without access point (DRT-1231).
set unchanged {}
dict for {name master} $masters { lappend unchanged [$block findInst $name] }
foreach inst $unchanged { $inst setPlacementStatus LOCKED }
if {[llength $new_buffers]} {
  set_placement_padding -instances [lmap inst $new_buffers {$inst getName}] -left 2 -right 2
}
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
check_placement -verbose

# The nets of the cells around each new buffer are routed again as well,
# since their wires may cross the sites it took.
set dbu [$block getDbUnitsPerMicron]
foreach buffer $new_buffers {
  set box [$buffer getBBox]
  set reach [expr {2 * $dbu}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
    if {[$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
    }
  }
}

# The scan-enable nets are routed again too: in the first try the router,
# with only the changed nets unrouted, stopped on an SE pin 190 um away that
# it found without access point (DRT-1231).
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend touched $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} { lappend queue [[[$iterm getInst] getFirstOutput] getNet] }
  }
}
set touched [lsort -unique $touched]
puts "eco_clock: [llength $touched] nets routed again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/6_3_clock_congestion.rpt

# If the router still stops on a pin, the block is routed again as in the
# ECO, which has always completed.
if {[catch {detailed_route -output_drc $reports/6_3_clock_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
  puts "eco_clock: incremental route stopped ($message), routing the block again"
  global_route -congestion_report_file $reports/6_3_clock_congestion_full.rpt
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $reports/6_3_clock_drc.rpt -drc_report_iter_step 5 -verbose 1
}
if {![design_is_routed]} { fail "unrouted nets after the clock-pin ECO" }

set violations 0
if {[file exists $reports/6_3_clock_drc.rpt]} {
  set channel [open $reports/6_3_clock_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match violation* $line]} { incr violations }
  }
  close $channel
}
puts "eco_clock route violations $violations"

save_checkpoint 6_3_clock
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_3_clock.spef
foreach corner {ss ff} { read_spef -corner $corner $build/6_3_clock.spef }
report_corners 6_3_clock
