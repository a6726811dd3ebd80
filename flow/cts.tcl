# Clock tree, SRAM clock taps, leaf splits and clock gate taps

source flow/setup.tcl
source flow/cts_settings.tcl
source flow/registers.tcl
source flow/post_place.tcl

load_checkpoint $build/5_1_stitch.odb
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked far
# from their port registers. They are hung on the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne [[$block findBTerm clk] getNet]} { fail "[$inst getName] is not clocked by the clk port" }
  $pin disconnect
  lappend macros $inst
}

# clock gates at the centre of their registers
# The placer puts a gate near its enable logic, and its branch then starts
# off centre. Each gate is placed at the mean position of its registers.
if {$gate_centre} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {!$count} { fail "clock gate [$inst getName] clocks nothing" }
    set box [$inst getBBox]
    $inst setLocation [expr {$x / $count - ([$box xMax] - [$box xMin]) / 2}] [expr {$y / $count - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}

# With its blockage-aware buffer placement the tree builder moved the upper
# buffers of the east half off the macros to the centre of the core (x near
# 114 um), so that in run 12 they drove 90 to 137 um of wire to leaves
# between the membrane macros, which were then clocked some 25 ps late at
# FF. Placed at their branch points and legalized, with a buffer at least
# every tree_buffer_distance, the tree leaves 12 clock nets over 60 um
# instead of 30 and the membrane leaves within 10 ps of the lanes.
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -distance_between_buffers $tree_buffer_distance \
  -dont_use_dummy_load \
  -repair_clock_nets

# The leaf net of the free-running tree that clocks a register: its own
# clock net, or the net into its clock gate.
proc free_running_leaf {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  set net $leaf
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [[$inst findITerm CLK] getNet] }
    set net [[$inst findITerm A] getNet]
  }
  return $leaf
}

# Registers in the fan-in of a macro's inputs
proc input_registers {macro} {
  set cell [get_cells [$macro getName]]
  set pins [get_pins -of_objects $cell -filter "direction == input"]
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $start]
    if {[is_register $inst]} { lappend found $inst }
  }
  return $found
}

# SRAM clocks on the register tree
# Each macro gets a buffer of its own at its clock pin, because the 25 fF
# pin would slow a shared leaf by some 200 ps. The buffer is fed from the
# tree some levels above the leaf that clocks most of the macro's input
# registers, so the macro is clocked a little ahead of them. That covers
# much of its 50 ps hold time.
set macro_report [open $reports/5_2_cts_macro_clocks.txt w]
set index 0
foreach macro $macros {
  set votes {}
  foreach flop [input_registers $macro] {
    dict incr votes [[free_running_leaf $flop] getName]
  }
  if {![dict size $votes]} { fail "no register drives [$macro getName]" }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
  set leaf [$block findNet [lindex $ranked 0]]
  set feed $leaf
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clock_buffer$index"]
  set net [odb::dbNet_create $block "macro_clock$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  set pin [[$macro findITerm clk] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts $macro_report "[$macro getName] on [$feed getName] through [$buffer getName], $level levels above [$leaf getName] ([lindex $ranked 1] of [tcl::mathop::+ {*}[dict values $votes]] input registers)"
  incr index
}
close $macro_report
global_connect
detailed_placement

# registers on trunk nets
# The tree builder can leave a register on a trunk net among the leaf
# buffers, at the end of a long wire from a driver far away. In the first
# full pass one such register read 63 ps of clock slew at TT after routing.
# It moves to the nearest leaf net under the same trunk, at the leaves'
# depth, or gets a leaf buffer of its own where there is none.
proc repeater_sink {iterm} {
  expr {[string match BUF* [[[$iterm getInst] getMaster] getName]]}
}

set trunk_report [open $reports/5_2_cts_trunk_registers.txt w]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set leaves {}
  set repeaters 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[repeater_sink $iterm]} {
      incr repeaters
      set leaf [[[$iterm getInst] findITerm Y] getNet]
      set only_registers 1
      foreach sink [$leaf getITerms] {
        if {[$sink isInputSignal] && ![is_register [$sink getInst]]} { set only_registers 0 }
      }
      if {$only_registers} { lappend leaves [list $leaf [$iterm getInst]] }
    } elseif {[is_register [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers] || !$repeaters} continue
  foreach register $registers {
    lassign [[$register getInst] getLocation] x y
    set nearest ""
    foreach item $leaves {
      lassign $item leaf buffer
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $leaf $distance] }
    }
    $register disconnect
    if {$nearest ne ""} {
      set target [lindex $nearest 0]
    } else {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] "trunk_register_buffer$moved"]
      set target [odb::dbNet_create $block "trunk_register_clock$moved"]
      $target setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $target
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    $register connect $target
    puts $trunk_report "[[$register getInst] getName]: from [$net getName] to [$target getName]"
    incr moved
  }
}
puts $trunk_report "registers moved off trunk nets: $moved"
close $trunk_report
puts "moved $moved registers off trunk nets"
global_connect
detailed_placement

# wide leaf nets
# The tree builder leaves sparse sinks (the ring_clk registers and the
# settings behind their clock gates, spread over the core next to their
# loads) on long leaf wires, often far from their driver, with clock-pin
# slews of 150 to 330 ps. The sinks of each such net are cut into compact
# groups, each under a buffer of its own at its centre. The group buffers
# take the place of the leaf buffer, fed from the net above it, so the
# sinks keep their depth in the tree.
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_sinks {sinks count} {
  if {$count <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex [pin_location $sink] 0}]
  set ys [lmap sink $sinks {lindex [pin_location $sink] 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap sink $sinks x $xs y $ys {list [expr {$wide ? $x : $y}] $sink}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sinks]) * $first / $count)}]
  concat [split_sinks [lrange $sorted 0 $cut-1] $first] [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]
}

# The count of groups follows the span of the whole net, so where its
# sinks are unevenly spread a group can still span a macro. In run 13 a
# group of two settings registers 42 um apart, on both sides of the
# membrane macros, left one of them at 62 ps clock-pin slew after the
# route. Any group wider than leaf_span is halved again until it fits.
proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex [pin_location $sink] 0}]
  set ys [lmap sink $sinks {lindex [pin_location $sink] 1}]
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

proc fit_groups {groups} {
  set fitted {}
  foreach group $groups {
    if {[llength $group] > 1 && [sink_span $group] > $::leaf_span} {
      lappend fitted {*}[fit_groups [split_sinks $group 2]]
    } else {
      lappend fitted $group
    }
  }
  return $fitted
}

set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {![is_register $sink] && ![string match DLL* [[$sink getMaster] getName]]} { set leaf 0; break }
    lappend sinks $iterm
  }
  if {!$leaf || [llength $sinks] < 2} continue
  set points [concat $sinks [$net getFirstOutput]]
  set xs [lmap point $points {lindex [pin_location $point] 0}]
  set ys [lmap point $points {lindex [pin_location $point] 1}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span > $leaf_span} { lappend wide_nets [list $net $sinks $span] }
}

set added 0
foreach item $wide_nets {
  lassign $item net sinks span
  set driver [[$net getFirstOutput] getInst]
  set replaced [expr {[is_repeater $driver] && [[$driver findITerm A] getNet] ne "NULL"}]
  set feed [expr {$replaced ? [[$driver findITerm A] getNet] : $net}]
  set count [expr {min([llength $sinks], max(int(ceil($span / $leaf_span)), int(ceil(double([llength $sinks]) / $leaf_group))))}]
  set index 0
  foreach group [fit_groups [split_sinks $sinks $count]] {
    set name "[$net getName]_split$index"
    set buffer [odb::dbInst_create $block $leaf_master "${name}_buffer"]
    set group_net [odb::dbNet_create $block $name]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $group_net
    set x 0
    set y 0
    foreach sink $group {
      lassign [pin_location $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $sink disconnect
      $sink connect $group_net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
    incr added
  }
  if {$replaced} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "split [llength $wide_nets] wide leaf nets under $added buffers"
global_connect
detailed_placement

# constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SCE_SDC)
set_propagated_clock [all_clocks]

# gated branches
# The tree builder hangs each clock gate on a leaf of the tree and builds
# the gate's own branch below it, so the registers behind a gate are
# clocked one gate and one branch later than the free-running ones. In the
# first routed run, the settings behind the sequencer's gate were clocked
# 100 ps after the neurons they feed, and setup failed by 32.7 ps on those
# paths (runs/first_route.rst). Each gate whose registers are late by more
# than gate_late_limit is fed instead through a buffer of its own, next to
# the gate, from a net higher in the tree; the level that leaves its
# registers' mean arrival nearest the free-running mean is kept.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex path_iterator rise max]
  set latest ""
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {^\d+ ss \^max \S+ \^ \(clock prop} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  $iterator finish
  if {$latest eq ""} {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} { puts "tag: [[$iterator next] tag]" }
    $iterator finish
    fail "no propagated clock arrival at [get_full_name $pin]"
  }
  return $latest
}

proc mean_arrival {iterms} {
  worst_slack -max
  set sum 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  expr {$sum / [llength $iterms]}
}

# Register clock pins below a net, through repeaters
proc register_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $iterm
    } elseif {[is_repeater $inst]} {
      lappend found {*}[register_clock_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Register clock pins below a net, through repeaters and clock gates
proc clocked_pins_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $iterm
    } elseif {[is_repeater $inst]} {
      lappend found {*}[clocked_pins_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[clocked_pins_below [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}

# The clock port whose tree a net belongs to
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lindex [$net getBTerms] 0
}

# shared trunk
# The tree builder gives the clock gates and the free-running registers
# trees of their own from the port, and delays the registers' tree by a
# chain of buffers to match, so a path between a gated and a free-running
# register shares no clock buffer and pays the full derate on both clock
# paths. The registers' tree is fed instead from the gates' tree next to
# the port. Of the feeds near the root and the counts of the chain's
# buffers kept, the one that brings the free-running mean nearest the
# gated mean is kept, and the rest of the chain goes.
set port_net [[$block findBTerm clk] getNet]
set regs_root [[[$block findNet clk_regs] getFirstOutput] getInst]
set chain {}
set net [[$regs_root findITerm A] getNet]
while {$net ne $port_net} {
  set driver [[$net getFirstOutput] getInst]
  if {![is_repeater $driver]} { fail "the registers' tree of clk starts at [$driver getName], not a buffer" }
  set chain [linsert $chain 0 $driver]
  set net [[$driver findITerm A] getNet]
}
set gate_roots {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {$inst ne [lindex $chain 0] && $inst ne $regs_root} { lappend gate_roots $inst }
}
if {[llength $gate_roots] != 1} { fail "expected one root buffer of the gates' tree of clk, found [llength $gate_roots]" }
set feeds [list [[[lindex $gate_roots 0] findITerm Y] getNet]]
lassign [$regs_root getLocation] x y
set nearest ""
foreach iterm [[lindex $feeds 0] getITerms] {
  if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
  lassign [[$iterm getInst] getLocation] bx by
  set distance [expr {abs($bx - $x) + abs($by - $y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list [[[$iterm getInst] findITerm Y] getNet] $distance] }
}
if {$nearest ne ""} { lappend feeds [lindex $nearest 0] }

set gated_pins {}
set free_pins {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set clock_pin [$inst findITerm CLK]
  set root [clock_root [free_running_leaf $inst]]
  if {$root eq "" || [$root getName] ne "clk"} continue
  if {[free_running_leaf $inst] eq [$clock_pin getNet]} { lappend free_pins $clock_pin } else { lappend gated_pins $clock_pin }
}

proc apply_trunk {feed kept} {
  set previous $feed
  for {set index 0} {$index < [llength $::chain]} {incr index} {
    set input [[lindex $::chain $index] findITerm A]
    $input disconnect
    if {$index < $kept} {
      $input connect $previous
      set previous [[[lindex $::chain $index] findITerm Y] getNet]
    }
  }
  [$::regs_root findITerm A] disconnect
  [$::regs_root findITerm A] connect $previous
}

set trunk_report [open $reports/5_2_cts_trunk.txt w]
puts $trunk_report [format "before: free-running mean %.1f ps, gated mean %.1f ps at SS, %d chain buffers from the port" \
  [mean_arrival $free_pins] [mean_arrival $gated_pins] [llength $chain]]
set best ""
foreach feed $feeds {
  for {set kept 0} {$kept <= [llength $chain]} {incr kept} {
    apply_trunk $feed $kept
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $free_pins] - [mean_arrival $gated_pins]}]
    puts $trunk_report [format "  from %s with %d chain buffers: free-running %+.1f ps from the gated mean" [$feed getName] $kept $offset]
    if {$best eq "" || abs($offset) < abs([lindex $best 0])} { set best [list $offset $feed $kept] }
  }
}
lassign $best offset feed kept
apply_trunk $feed $kept
foreach buffer [lrange $chain $kept end] {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
puts $trunk_report [format "kept: from %s with %d chain buffers, free-running mean %.1f ps, gated mean %.1f ps" \
  [$feed getName] $kept [mean_arrival $free_pins] [mean_arrival $gated_pins]]
close $trunk_report
puts [read [set channel [open $reports/5_2_cts_trunk.txt]]][close $channel]
global_connect
detailed_placement
estimate_parasitics -placement

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set free {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  if {[free_running_leaf $inst] ne [$clock_pin getNet]} continue
  dict lappend free [[clock_root [$clock_pin getNet]] getName] $clock_pin
}
set free_mean {}
dict for {root pins} $free {
  dict set free_mean $root [mean_arrival $pins]
}
set gate_report [open $reports/5_2_cts_gate_taps.txt w]
puts $gate_report "free-running mean arrival at SS: $free_mean"
set gate_master [[ord::get_db] findMaster $gate_tap_buffer]
set index 0
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  set target [dict get $free_mean [[clock_root $leaf] getName]]
  set sinks [register_clock_pins [[$gate findITerm GCLK] getNet]]
  if {![llength $sinks]} { fail "clock gate [$gate getName] clocks no register" }
  set late [expr {[mean_arrival $sinks] - $target}]
  if {$late <= $gate_late_limit} continue
  # candidate feeds: the nets above the gate's leaf
  set feeds {}
  set net $leaf
  while {[llength $feeds] < $gate_tap_levels && [set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend feeds $net
  }
  if {![llength $feeds]} continue
  set buffer [odb::dbInst_create $block $gate_master "gate_clock_buffer$index"]
  set tap [odb::dbNet_create $block "gate_clock$index"]
  $tap setSigType CLOCK
  [$buffer findITerm Y] connect $tap
  $clock_pin disconnect
  $clock_pin connect $tap
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set best ""
  set level 0
  foreach feed $feeds {
    incr level
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $feed
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $sinks] - $target}]
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} { set best [list $feed $offset $level] }
    if {$offset < 0} break
  }
  lassign $best feed offset level
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  # A leaf buffer that clocked only this gate is removed, so the leaf's
  # name is read first.
  set leaf_name [$leaf getName]
  set driver [$leaf getFirstOutput]
  if {$driver ne "NULL" && [llength [$leaf getITerms]] == 1 && ![llength [$leaf getBTerms]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $leaf
  }
  estimate_parasitics -placement
  puts $gate_report [format "%s: late %.1f ps on %s, fed %d levels higher from %s through %s, now %+.1f ps (%d registers)" \
    [$gate getName] $late $leaf_name $level [$feed getName] [$buffer getName] $offset [llength $sinks]]
  incr index
}
close $gate_report
global_connect
detailed_placement
estimate_parasitics -placement

# port register taps
# Port budgets count from the mean clock arrival, and the registers on port
# paths must lie within 5% of the period of it. In the first closing run, the
# spike FIFO's index registers sat on leaves some 50 ps late at this stage
# and 67 ps late after the route. The port registers of a leaf whose mean is
# late by more than port_late_limit get a buffer of their own at their
# centre, fed from the net above the leaf that brings them nearest the mean.
# Arrivals here are taken midway between early and late, as sign-off takes them.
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

proc port_offset {iterms mean} {
  worst_slack -max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [mid_arrival [sta::find_pin "[[$iterm getInst] getName]/CLK"]]}]
  }
  expr {$sum / [llength $iterms] - $mean}
}

set port_registers {}
set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set inst [[$path pin] instance]
  if {$inst ne "NULL"} { dict set port_registers [sta::sta_to_db_inst $inst] 1 }
}
foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  dict set port_registers [sta::sta_to_db_inst $inst] 1
}
set by_leaf {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  if {!$balance_all_leaves && ![dict exists $port_registers $inst]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root [free_running_leaf $inst]]
  if {$root eq "" || [$root getName] ne "clk"} continue
  dict lappend by_leaf $leaf [$inst findITerm CLK]
}

set leaf_sinks {}
dict for {leaf sinks} $by_leaf { dict set leaf_sinks [$leaf getName] $sinks }
set port_report [open $reports/5_2_cts_port_taps.txt w]
set mean [mean_clock_arrival clk ss]
puts $port_report [format "%s registers of clk: %d on %d leaves, mean arrival at SS %.1f ps" [expr {$balance_all_leaves ? "all" : "port"}] \
  [tcl::mathop::+ {*}[lmap pins [dict values $by_leaf] {llength $pins}]] [dict size $by_leaf] $mean]
# Every late leaf gets its tap first; the trials (feed level and buffer)
# then run for all taps side by side, with one timing update a round.
set taps {}
set index 0
dict for {leaf sinks} $by_leaf {
  set late [port_offset $sinks $mean]
  if {$late <= $port_late_limit} continue
  set feeds {}
  set net $leaf
  while {[llength $feeds] < $port_tap_levels && [set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend feeds [list $net [$driver getInst]]
  }
  if {![llength $feeds]} {
    puts $port_report [format "%s: late %.1f ps, no net above it" [$leaf getName] $late]
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $port_tap_buffers 0]] "port_clock_buffer$index"]
  set far [odb::dbInst_create $block [[ord::get_db] findMaster $port_far_buffer] "port_clock_far_buffer$index"]
  set tap [odb::dbNet_create $block "port_clock$index"]
  set long [odb::dbNet_create $block "port_clock_long$index"]
  $tap setSigType CLOCK
  $long setSigType CLOCK
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [pin_location $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    $sink disconnect
    $sink connect $tap
  }
  $far setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $far setPlacementStatus PLACED
  set trials {}
  foreach kind [concat $port_tap_buffers far] {
    for {set level 0} {$level < [llength $feeds]} {incr level} { lappend trials [list $kind $level] }
  }
  lappend taps [dict create leaf $leaf name [$leaf getName] sinks $sinks late $late feeds $feeds buffer $buffer \
    far $far tap $tap long $long trials $trials next 0 best {} others {} base {}]
  incr index
}

# Before any tap is fed, the registers that each feed still clocks, through
# repeaters and gates, and their mean arrival, so that a trial's load on its
# feed can be measured. They are collected once every tap holds its sinks:
# collected tap by tap, a feed's list kept the sinks of later taps, which
# have no driver until their trials (run 28 stopped on one of them).
estimate_parasitics -placement
worst_slack -max
set updated {}
foreach tap $taps {
  dict set tap others [lmap item [dict get $tap feeds] {clocked_pins_below [lindex $item 0]}]
  dict set tap base [lmap pins [dict get $tap others] {expr {[llength $pins] ? [mean_arrival $pins] : 0.0}}]
  lappend updated $tap
}
set taps $updated

# The tree's upper buffers sit near the core's centre and drive long
# wires, so a tap is placed beside the buffer that it bypasses: the shared
# net gains only a short stub, and the long wire hangs on the tap. In run
# 12 such taps drove up to 151 um with a BUFx4, and their registers read up
# to 174 ps of clock slew at SS after the route. Each tap therefore tries
# every feed level with each buffer size, and with a BUFx12 at the bypassed
# buffer driving one BUFx4 at the registers (kind far), and keeps the
# trial nearest the mean whose registers stay under port_tap_slew at SS.
proc apply_trial {tap kind level} {
  set buffer [dict get $tap buffer]
  set far [dict get $tap far]
  foreach iterm [list [$buffer findITerm A] [$buffer findITerm Y] [$far findITerm A] [$far findITerm Y]] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  lassign [lindex [dict get $tap feeds] $level] feed bypassed
  [$buffer findITerm A] connect $feed
  $buffer setLocation {*}[$bypassed getLocation]
  $buffer setPlacementStatus PLACED
  if {$kind eq "far"} {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $::port_tap_buffers end]]
    [$buffer findITerm Y] connect [dict get $tap long]
    [$far findITerm A] connect [dict get $tap long]
    [$far findITerm Y] connect [dict get $tap tap]
  } else {
    $buffer swapMaster [[ord::get_db] findMaster $kind]
    [$buffer findITerm Y] connect [dict get $tap tap]
  }
}

proc sink_slew {sinks} {
  set worst 0.0
  foreach sink $sinks {
    set vertex [lindex [[sta::find_pin "[[$sink getInst] getName]/CLK"] vertices] 0]
    set worst [expr {max($worst, [$vertex slew rise max] * 1e12, [$vertex slew fall max] * 1e12)}]
  }
  return $worst
}

while 1 {
  set active 0
  foreach tap $taps {
    if {[dict get $tap next] < [llength [dict get $tap trials]]} {
      apply_trial $tap {*}[lindex [dict get $tap trials] [dict get $tap next]]
      incr active
    }
  }
  if {!$active} break
  estimate_parasitics -placement
  worst_slack -max
  set updated {}
  foreach tap $taps {
    set next [dict get $tap next]
    if {$next < [llength [dict get $tap trials]]} {
      set offset [port_offset [dict get $tap sinks] $mean]
      set slew [sink_slew [dict get $tap sinks]]
      set level [lindex [dict get $tap trials] $next 1]
      set pins [lindex [dict get $tap others] $level]
      set shift [expr {[llength $pins] ? [mean_arrival $pins] - [lindex [dict get $tap base] $level] : 0.0}]
      set fits [expr {$slew <= $port_tap_slew && abs($shift) <= $port_tap_load_shift}]
      set best [dict get $tap best]
      lassign $best best_offset best_slew best_fits
      if {$best eq "" || ($fits && !$best_fits) || ($fits == $best_fits && ($fits ? abs($offset) < abs($best_offset) : $slew < $best_slew))} {
        dict set tap best [list $offset $slew $fits {*}[lindex [dict get $tap trials] $next] $shift]
      }
      dict set tap next [expr {$next + 1}]
    }
    lappend updated $tap
  }
  set taps $updated
}

foreach tap $taps {
  lassign [dict get $tap best] - - - kind level
  apply_trial $tap $kind $level
}
foreach tap $taps {
  lassign [dict get $tap best] - - - kind level
  if {$kind ne "far"} {
    odb::dbInst_destroy [dict get $tap far]
    odb::dbNet_destroy [dict get $tap long]
  }
  set leaf [dict get $tap leaf]
  if {![llength [$leaf getITerms]] || [llength [$leaf getITerms]] == 1 && [$leaf getFirstOutput] ne "NULL"} {
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
    odb::dbNet_destroy $leaf
  }
}
estimate_parasitics -placement
worst_slack -max
foreach tap $taps {
  lassign [dict get $tap best] - - fits kind level shift
  set buffer [dict get $tap buffer]
  puts $port_report [format "%s: %d port registers late %.1f ps, fed %d levels higher from %s through %s (%s), now %+.1f ps, clock slew %.1f ps, %d registers of the feed moved %+.1f ps in its trial%s" \
    [dict get $tap name] [llength [dict get $tap sinks]] [dict get $tap late] [expr {$level + 1}] \
    [[[$buffer findITerm A] getNet] getName] [$buffer getName] [expr {$kind eq "far" ? "BUFx12 and BUFx4 at the registers" : [regsub {_ASAP7.*} $kind {}]}] \
    [port_offset [dict get $tap sinks] $mean] [sink_slew [dict get $tap sinks]] [llength [lindex [dict get $tap others] $level]] $shift \
    [expr {$fits ? "" : ", over the slew or load limit"}]]
}

# Port registers of a leaf that is early by more than the same limit (the
# registers behind the filter's gates, some 38 ps early in run 11) are
# moved behind one more buffer at their centre, fed from their leaf.
set early_taps {}
set tapped [lmap tap $taps {dict get $tap name}]
set pending {}
dict for {name sinks} $leaf_sinks {
  if {$name ni $tapped} { lappend pending [list $name [$block findNet $name] $sinks [port_offset $sinks $mean] {}] }
}
for {set depth 0} {$depth < $leaf_early_depth} {incr depth} {
  set next {}
  foreach item $pending {
    lassign $item name feed sinks early buffers
    if {$depth && [port_offset $sinks $mean] >= -$port_late_limit} { lappend early_taps $item; continue }
    if {!$depth && $early >= -$port_late_limit} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $port_tap_buffers 0]] "port_clock_buffer$index"]
    set tap [odb::dbNet_create $block "port_clock$index"]
    $tap setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $tap
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [pin_location $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $sink disconnect
      $sink connect $tap
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    lappend next [list $name $tap $sinks $early [concat $buffers [list $buffer]]]
    incr index
  }
  set pending $next
  estimate_parasitics -placement
  worst_slack -max
}
lappend early_taps {*}$pending
foreach item $early_taps {
  lassign $item name feed sinks early buffers
  puts $port_report [format "%s: %d registers early %.1f ps, behind %d BUFx4 (%s) on their leaf, now %+.1f ps" \
    $name [llength $sinks] $early [llength $buffers] [join [lmap buffer $buffers {$buffer getName}] " "] [port_offset $sinks $mean]]
}
puts $port_report "port taps: $index"
close $port_report
puts [read [set channel [open $reports/5_2_cts_port_taps.txt]]][close $channel]
global_connect
detailed_placement
estimate_parasitics -placement
report_cts -out_file $reports/5_2_cts_tree.txt
report_clocks 5_2_cts
report_corners 5_2_cts
report_stage 5_2_cts
save_checkpoint 5_2_cts
