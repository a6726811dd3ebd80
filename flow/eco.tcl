# Timing and electrical ECO on the routed database
#
# Detailed routing changes what the global route predicted: the first
# routed run ended 32.7 ps short of setup at SS, 1.9 ps short of hold at
# FF, with 37 pins over the slew limit (runs/first_route.rst). This stage
# extracts the routed layout, repairs slew, capacitance, setup and hold on
# those parasitics, in the functional mode and then for hold in the shift
# mode, and legalizes only the new and resized cells. The nets whose pins
# changed get new guides from the incremental global route; the database is
# then written for the ECO's route, which routes every signal net again
# from the guides in a session of its own (flow/eco.sh).

source flow/setup.tcl
source flow/route_settings.tcl
source flow/finish_settings.tcl
source flow/eco_settings.tcl
source flow/post_place.tcl
source flow/registers.tcl
source flow/eco_common.tcl

read_db $build/6_2_route.odb
set block [ord::get_db_block]
read_corner_libraries
apply_dont_use
set_parasitic_layers

extract_routed 6_3_eco_before
set ::clock_tree_built 1

# The global router reads the first route's guides and follows every edit
# below, so that at the end it routes again only the nets whose pins
# changed or moved and keeps the guides of the others.
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

# Each net's pins and their places, and each cell's master, before the repair
set before [net_signatures]
set masters [placed_masters]


# Shift mode: clk and ring_clk in phase, hold only
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# with scan_en at 1 every register behind a clock gate would be left
# unclocked, and the shadow-to-holding paths of the settings ring with
# them (48 endpoints, -116 ps at SS in sign-off). The case analysis is
# therefore put on the scan flops' SE pins alone, and the gates pass
# the clock as they do while the chains shift. This mode goes first,
# because read_sdc adds to the constraints already read and the
# functional false paths would hide these paths.
read_constraints constraints/shift.sdc
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $scan_enables
set_propagated_clock [all_clocks]

# membrane stage boundary
# A stage's delay counts the clock skew of its worst path. On run 14's
# first route M1's worst path ran from a gated lane register some 20 ps
# after the clk mean at SS to a membrane register some 20 ps before it,
# and M1 lay 185.8 ps above M2 after sign-off (limit 178). The tree stage
# saw only a few ps of this on placement estimates, so it is mended here,
# on the routed parasitics and ahead of every hold repair. The saturated registers end
# M1 and start M2, which has some 200 ps to spare. Those of a leaf whose
# mean arrival at SS lies less than stage_late_target after the mean of
# clk go behind a buffer of their own at their centre, and behind one
# more while they stay that early, up to stage_tap_depth buffers.
# Run 23 moved only the leaves more than 10 ps early, and M1 stayed at
# 865.2 ps against M2's 665.5 ps (spread 199.7, limit 178), since M1's
# lanes are clocked 8 to 41 ps after the free-running registers on the
# routed tree (latest arrivals at SS). In
# trial 24 (run 23's first route and taps) M1's ten worst endpoints were
# the saturated registers of neuron 11, left on port taps at -2 to -4 ps
# (runs/recovery_1_2.rst).
# Arrivals are taken midway between early and late, as the clk mean is.
proc ss_clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times {}
  foreach side {min max} {
    set iterator [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp "^\\d+ ss \\^$side clk \\^ \\(clock prop" [$path tag]]} { lappend times [expr {[$path arrival] * 1e12}] }
    }
    $iterator finish
  }
  if {![llength $times]} { fail "no propagated clk arrival at [get_full_name $pin]" }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

proc group_offset {iterms mean} {
  worst_slack -max
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [ss_clock_arrival $iterm]}] }
  expr {$sum / [llength $iterms] - $mean}
}

set clock_mean [mean_clock_arrival clk ss]
set boundary {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  if {![regexp {g_neuron\[\d+\]\.saturated\[} [string map {\\ ""} [$inst getName]]]} continue
  set clock_pin [$inst findITerm CLK]
  dict lappend boundary [[$clock_pin getNet] getName] $clock_pin
}
if {![dict size $boundary]} { fail "no saturated register of the membrane found" }
set stage_buffers 0
dict for {leaf sinks} $boundary {
  set early [group_offset $sinks $clock_mean]
  set offset $early
  set feed [$block findNet $leaf]
  set depth 0
  while {$offset < $stage_late_target && $depth < $stage_tap_depth} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $stage_tap_buffer] "stage_clock_buffer$stage_buffers"]
    set tap [odb::dbNet_create $block "stage_clock$stage_buffers"]
    $tap setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $tap
    set x 0
    set y 0
    foreach sink $sinks {
      set box [[$sink getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      $sink disconnect
      $sink connect $tap
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set feed $tap
    incr depth
    incr stage_buffers
    set offset [group_offset $sinks $clock_mean]
  }
  if {$depth} {
    puts [format "eco: %d saturated registers on %s at %+.1f ps from the clk mean (%.1f ps), now %+.1f ps behind %d buffers" \
      [llength $sinks] $leaf $early $clock_mean $offset $depth]
  }
}
puts "eco: $stage_buffers stage-boundary clock buffers"
report_corners 6_3_eco_shift_before_repair

# The ring_clk flops are clocked about 100 ps before the clk registers
# behind the ring's settings gate, so the 48 paths from the shadow need
# that much delay. With buffers alone repair_timing stopped 14 ps short
# (RSZ-0064), so the kit's delay cells are allowed for this repair, and an
# endpoint that it leaves short gets delay cells at its pin.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco_shift_hold_margin
set added 0
for {set round 0} {$round < $delay_rounds} {incr round} {
  set short {}
  foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -slack_max $eco_shift_hold_margin] {
      set pin [$path_end pin]
      if {$pin ni $short} { lappend short $pin }
    }
  }
  if {![llength $short]} break
  foreach pin $short {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_delay$added -net_name eco_delay_net$added
    incr added
  }
}
set_dont_use [get_lib_cells */HB*]
puts "eco: $added delay cells at shift-mode hold endpoints"
report_corners 6_3_eco_shift_repair

# functional mode over the shift constraints
# The functional SDC sets every clock, port delay, load and exception of
# the shift SDC again; only the case analysis of the shift mode is lifted.
unset_case_analysis $scan_enables
unset_case_analysis [get_ports {rst_n ring_rst_n}]
read_constraints $::env(SCE_SDC)
set_propagated_clock [all_clocks]
report_corners 6_3_eco_before

# clock-pin slew
# Sign-off holds the clock pins of registers, gates and macros to 60 ps of
# slew at TT, and the tree was built on placement estimates. The driver of
# each clock net whose worst such pin reads over clock_slew_limit at SS is
# upsized one step.
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} { set worst [expr {max($worst, [pin_slew $iterm])}] }
  }
  if {$worst <= $clock_slew_limit} continue
  set inst [$driver getInst]
  set step [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
  if {$step < 0 || $step == [llength $clock_sizes] - 1} {
    puts "eco: clock net [$net getName] reads [format %.1f $worst] ps and its driver [$inst getName] cannot be upsized"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes $step+1]]
  incr upsized
  puts "eco: clock net [$net getName] read [format %.1f $worst] ps, [$inst getName] now [lindex $clock_sizes $step+1]"
}
puts "eco: $upsized clock drivers upsized"

# clock pins far from their leaf buffer
# The tree stage cuts a wide leaf into groups by position, and a group can
# straddle a macro. In run 13 the legalizer put one group buffer of the ring's
# settings branch west of a membrane macro, 41 um from its second register,
# which read 62.1 ps of slew at TT at sign-off (limit 60) after the driver
# had been upsized and taken to SLVT. A register whose clock pin still reads
# over clock_pin_slew at SS gets a buffer of its own beside it, fed from the
# net above its driver, so it keeps its depth in the tree.
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  if {![is_repeater [$driver getInst]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_repeater [$iterm getInst]]} continue
    set slew [pin_slew $iterm]
    if {$slew > $clock_pin_slew} { lappend far_pins [list $iterm [[[$driver getInst] findITerm A] getNet] $slew] }
  }
}
set index 0
foreach item $far_pins {
  lassign $item iterm feed slew
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pin_buffer] "clock_pin_buffer$index"]
  set pin_net [odb::dbNet_create $block "clock_pin$index"]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $pin_net
  $iterm disconnect
  $iterm connect $pin_net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "eco: clock pin of %s read %.1f ps, now behind %s" [[$iterm getInst] getName] $slew [$buffer getName]]
  incr index
}
puts "eco: $index clock pins given a buffer of their own"

# scan enable nets on the routed parasitics
# Placement estimates read the scan_en nets far below their routed slew. In
# run 12 the port buffer's net (56 SE pins within 40 um) read 337 ps at SS
# after the first route, and the repair below, which works on estimates,
# left it alone. The pins of each scan_en net whose worst load reads over
# scan_enable_slew here are cut into compact groups (compact_groups in
# flow/eco_common.tcl), each under a buffer of its own at its centre.
# The wide data nets (wide_data_nets in flow/eco_common.tcl) are listed
# first, on the same routed parasitics, and split after them.
set wide_nets [wide_data_nets $data_split_loads $data_split_slew]
unset_case_analysis [get_ports scan_en]
set split_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set pins {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [pin_slew $iterm])}]
    if {[is_repeater [$iterm getInst]]} {
      lappend queue [[[$iterm getInst] getFirstOutput] getNet]
    } else {
      lappend pins $iterm
    }
  }
  if {$worst > $scan_enable_slew && [llength $pins] > 1} { lappend split_nets [list $net $pins $worst] }
}
set_case_analysis 0 [get_ports scan_en]

set scan_buffers 0
foreach item $split_nets {
  lassign $item net pins worst
  set count [expr {int(ceil(double([llength $pins]) / $scan_enable_group))}]
  set index 0
  foreach group [compact_groups $pins $count] {
    set name "[$net getName]_group$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] "${name}_buffer"]
    set group_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
    incr scan_buffers
  }
  puts "eco: scan enable net [$net getName] read [format %.1f $worst] ps on [llength $pins] pins, now $count groups"
}
# Wide data nets (split_data_nets in flow/eco_common.tcl), chosen on the
# routed parasitics read before the edits of this stage
split_data_nets $wide_nets $data_split_group $data_split_buffer data_split
global_connect
puts "eco: [llength $split_nets] scan enable nets split under $scan_buffers buffers"

# The resizer builds the parasitics of a repaired net from the routing
# guides that the database keeps, and stopped on a net whose guides reach
# one of its seven pins (RSZ-0074). It therefore estimates the nets that
# it repairs from placement. Every other net keeps its routed parasitics:
# on placement estimates alone, run 17's functional hold repair read the
# scan links up to 7 ps better than the route (25.3 ps against 17.9 ps at
# g_lane[5].u_lane.partial[41] SI, 11.4 ps after the second route) and
# padded 7,324 endpoints with 6,995 buffers to cover that. read_spef
# replaces every estimate, so the nets made since the extraction (the
# buffers above) carry no wire, and nets whose pins changed keep their
# routed wire.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_3_eco_before.spef
}

# repair_design leaves alone a net that case analysis holds, so the scan
# enable tree is repaired with the case analysis lifted. Sign-off found 42
# SE pins over the slew limit at SS when it was not.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Scan inputs (SI) take their hold margin from the shift-mode repair above,
# since a scan link's hold check is the same in both modes. Run 23's
# functional repair at eco_hold_margin padded the scan links again from
# eco_shift_hold_margin to eco_hold_margin (3,378 buffers in trial 24), so
# the SI pins sit out the functional repair and then get the shift margin
# once more, after the clock edits above.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $eco_hold_margin
unset_path_exceptions -hold -to $scan_inputs
if {![llength [find_timing_paths -path_delay min -to $scan_inputs]]} { fail "the scan inputs are still out of hold timing" }
repair_timing -hold -hold_margin $eco_shift_hold_margin
report_corners 6_3_eco_func_repair

legalize_changed $masters
destroy_changed $before repair
global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion1.rpt
check_placement -verbose
save_checkpoint 6_3_eco_edit1
