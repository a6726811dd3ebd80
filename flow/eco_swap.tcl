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

# setup paths short of the margin
# The second route can leave a few endpoints short of setup at SS (run 11:
# -10.5 ps on nine paths from a membrane macro's read data). The cells of
# each such path go to their SLVT twins, worst endpoint first, round by
# round until the margin holds or no LVT cell is left on those paths. A
# faster cell also shortens the hold paths through it, so the stage reports
# hold at both corners afterwards. Clock buffers on the paths stay as they
# are: run 11b swapped the root buffers too, which moved the reference pin
# of the port delays and left scan_in[6] 0.3 ps short of hold at SS.
set setup_swapped 0
for {set round 0} {$round < $swap_rounds} {incr round} {
  set short [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 -slack_max $swap_setup_margin]
  if {![llength $short]} break
  set changed 0
  foreach path_end $short {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
      $inst swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $name]]
      incr changed
    }
  }
  puts [format "swap: setup round %d, %d endpoints under %.1f ps, %d cells to SLVT" $round [llength $short] $swap_setup_margin $changed]
  incr setup_swapped $changed
  if {!$changed} break
}
puts "swap: $setup_swapped cells on setup paths swapped, worst setup at SS [format %.1f [worst_slack -corner ss -max]] ps"

# port register trim
# The routed taps of the tree stage's port registers come out some 20 ps
# earlier than their placement estimate (the spike FIFO's index registers
# read -21 ps at the tree's repair and -42 ps after the route in run 12,
# against a limit of 44.45 ps). A tap whose registers lie more than
# port_trim_limit from the mean arrival at SS goes to the slower RVT twin
# when early, or to SLVT when late; each keeps its footprint.
proc mid_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp "^\\d+ ss \\^$side clk \\^ \\(clock prop" [$path tag]]} { lappend times [expr {[$path arrival] * 1e12}] }
    }
    $iterator finish
  }
  if {![llength $times]} { fail "no propagated clk arrival at [get_full_name $pin]" }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

proc tap_offset {buffer mean} {
  worst_slack -max
  set sum 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
    set sum [expr {$sum + [mid_arrival [sta::find_pin "[[$iterm getInst] getName]/CLK"]]}]
    incr count
  }
  if {!$count} { return "" }
  expr {$sum / $count - $mean}
}

worst_slack -max
set mean [mean_clock_arrival clk ss]
set trimmed 0
foreach inst [$block getInsts] {
  if {![string match port_clock_*buffer* [$inst getName]]} continue
  set offset [tap_offset $inst $mean]
  if {$offset eq ""} continue
  set name [[$inst getMaster] getName]
  if {$offset < -$port_trim_limit && [string match *_75t_L $name]} {
    set twin [string map {_75t_L _75t_R} $name]
  } elseif {$offset > $port_trim_limit && [string match *_75t_L $name]} {
    set twin [string map {_75t_L _75t_SL} $name]
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  puts [format "swap: port tap %s %s to %s at %+.1f ps, now %+.1f ps" [$inst getName] $name $twin $offset [tap_offset $inst $mean]]
  incr trimmed
}
puts "swap: $trimmed port taps trimmed, worst setup at SS [format %.1f [worst_slack -corner ss -max]] ps, hold at FF [format %.1f [worst_slack -corner ff -min]] ps"

report_corners 6_4_swap
report_stage 6_4_swap
save_checkpoint 6_4_swap
