# Vt swap on the routed database, for the slews that the second route left

# Routing everything again after the ECO's repair left a few pins over the
# slew limits in sign-off (10 data pins up to 0.3376 ns at SS, one clock
# pin at 64.4 ps at TT). The drivers of those nets are swapped to their
# SLVT twins, which have the same footprint and pins, so no wire changes.

source flow/setup.tcl
source flow/eco_swap_settings.tcl
source flow/post_place.tcl
source flow/registers.tcl

read_db $build/6_3_eco.odb
set block [ord::get_db_block]
read_corner_libraries
apply_dont_use
set_parasitic_layers
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_3_eco.spef
}
set ::clock_tree_built 1
read_constraints $::env(SCE_SDC)
set_propagated_clock [all_clocks]
report_corners 6_4_swap_before

proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}
}

# drivers of nets with a slow pin
worst_slack -max
set drivers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set limit [expr {$clock ? $swap_clock_slew : $swap_data_slew}]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$clock && [is_repeater [$iterm getInst]]} continue
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  if {$worst > $limit} { dict set drivers [$driver getInst] [format %.1f $worst] }
}

set swapped 0
dict for {inst worst} $drivers {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    puts "swap: [$inst getName] ($name) drives a pin at $worst ps and has no faster flavour here"
    continue
  }
  set twin [string map {_75t_L _75t_SL} $name]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  puts "swap: [$inst getName] $name to $twin, worst pin $worst ps"
  incr swapped
}
puts "swap: $swapped drivers swapped"

report_corners 6_4_swap
report_stage 6_4_swap
save_checkpoint 6_4_swap
