# Scan stitching by placement

source flow/setup.tcl
source flow/stitch_settings.tcl
source flow/registers.tcl

load_checkpoint $build/4_place.odb

set block [ord::get_db_block]
set database [ord::get_db]
set core [$block getCoreArea]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Position along a Hilbert curve over the core's bounding square
proc curve_index {inst} {
  global core curve_order
  set side [expr {1 << $curve_order}]
  set span [expr {max([$core dx], [$core dy])}]
  lassign [centre $inst] x y
  set x [expr {min($side - 1, max(0, int(double($x - [$core xMin]) * $side / $span)))}]
  set y [expr {min($side - 1, max(0, int(double($y - [$core yMin]) * $side / $span)))}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc along_curve {insts} {
  set keyed [lmap inst $insts {list [curve_index $inst] [lindex [centre $inst] 0] $inst}]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# registers by clock
# Before the tree every flop's clock pin sits on a port net or on the
# output of a clock gate that the clk port drives.
set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net [[$block findBTerm ring_clk] getNet]
set ring_flops {}
set core_flops {}
# A flop whose SI the scan_en tree drives loads a 1 in every shift and
# stays off the chains.
set scan_enable_loads [lindex [leaf_loads [[$block findBTerm scan_en] getNet]] 0]
set unchained {}
foreach load $scan_enable_loads {
  set iterm [lindex $load 0]
  if {[[$iterm getMTerm] getName] eq "SI" && ![lindex $load 1]} { lappend unchained [[$iterm getInst] getName] }
}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  if {[$inst getName] in $unchained} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq $ring_clock_net} {
    lappend ring_flops $inst
    continue
  }
  if {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] ||
        [[[$driver getInst] findITerm CLK] getNet] ne $clock_net} {
      fail "[$inst getName] is clocked by [$net getName], which is neither port nor a clk gate"
    }
  }
  lappend core_flops $inst
}
set flop_count [expr {[llength $ring_flops] + [llength $core_flops]}]
puts "[llength $ring_flops] ring_clk flops, [llength $core_flops] clk flops, off the chains: $unchained"

# scan enable
set enabled {}
foreach load $scan_enable_loads {
  set iterm [lindex $load 0]
  if {[[$iterm getMTerm] getName] eq "SE" && ![lindex $load 1]} { dict set enabled [[$iterm getInst] getName] 1 }
}
set missing [lmap inst [concat $ring_flops $core_flops] {expr {[dict exists $enabled [$inst getName]] ? [continue] : [$inst getName]}}]
if {[llength $missing]} { fail "[llength $missing] flops without scan_en on SE, first [lrange $missing 0 4]" }

# chain lengths
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}
set ring_share [expr {[lindex $lengths 0] - [llength $ring_flops]}]
if {$ring_share < 0} { fail "[llength $ring_flops] ring_clk flops do not fit one chain" }

# The ring_clk flops open chain 0 and the clk flops follow the curve in
# eight pieces. The piece that continues chain 0 is the one whose end lies
# nearest the last ring_clk flop, so the crossing wire stays short.
set ring_order [along_curve $ring_flops]
set core_order [along_curve $core_flops]
set best ""
for {set slot 0} {$slot < $chain_count} {incr slot} {
  set sizes [lrange $lengths 1 end]
  set sizes [linsert $sizes $slot $ring_share]
  set start [tcl::mathop::+ 0 {*}[lrange $sizes 0 [expr {$slot - 1}]]]
  set piece [lrange $core_order $start [expr {$start + $ring_share - 1}]]
  foreach ring [list $ring_order [lreverse $ring_order]] {
    foreach candidate [list $piece [lreverse $piece]] {
      set gap [distance [lindex $ring end] [lindex $candidate 0]]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $slot $ring $candidate $sizes] }
    }
  }
}
lassign $best gap slot ring_order piece sizes

# The lockup latch passes data whatever scan_en holds, so the flop in front
# of it must not be a synchronizer's first stage, which may feed nothing but
# its second stage.
if {[string match $synchronizer_first_stage [[lindex $ring_order end] getName]]} {
  set ring_order [lreplace $ring_order end-1 end [lindex $ring_order end] [lindex $ring_order end-1]]
}
set chains [list [concat $ring_order $piece]]
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set size [lindex $sizes $index]
  if {$index != $slot} { lappend chains [lrange $core_order $start [expr {$start + $size - 1}]] }
  incr start $size
}
puts [format "ring_clk to clk crossing spans %.1f um" [expr {double($gap) / [$block getDbUnitsPerMicron]}]]

# A chain must not end on a synchronizer's first stage, which would then
# drive scan_out straight from a metastable node.
set chains [lmap chain $chains {
  if {[string match $synchronizer_first_stage [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set chain
}]

# links
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [[$::block getCoreArea] yMin])}]
}

set buffer_master [$database findMaster $port_buffer_master]
set latch_master [$database findMaster $lockup_master]
set ring_count [llength $ring_order]
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # scan_in port buffer
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$chain"]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set link [odb::dbNet_create $block "scan_in${chain}_buffered"]
  [$input_buffer findITerm Y] connect $link
  place_near $input_buffer {*}[pin_centre $scan_in]

  set position 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$flop findITerm QN] getNet]

    # lockup latch where chain 0 passes from ring_clk to clk
    if {$chain == 0 && $position == $ring_count - 1} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup$chain"]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect $ring_clock_net
      set link [odb::dbNet_create $block "scan_lockup${chain}_q"]
      [$latch findITerm Q] connect $link
      place_near $latch {*}[centre $flop]
    }
    incr position
  }

  # scan_out port buffer in place of the RTL's tie cell
  set tie_net [$scan_out getNet]
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} { fail "scan_out\[$chain\] is driven by [$tie getName]" }
    odb::dbInst_destroy $tie
  }
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$output_buffer findITerm A] connect $link
  [$output_buffer findITerm Y] connect $tie_net
  place_near $output_buffer {*}[pin_centre $scan_out]
  incr chain
}
global_connect

# Each chain is traced again from its port, through the buffers and the
# lockup latch, so the report comes from the netlist and not from the plan.
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne $end} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[is_register $inst] && $pin eq "SI"} {
        lappend flops $inst
        set next [[$inst findITerm QN] getNet]
      } elseif {$next eq "" && [regexp {^scan_(in_buffer|out_buffer|lockup)} [$inst getName]]} {
        set next [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]
      }
    }
    if {$next eq ""} { fail "chain $chain stops at net [$net getName] after [llength $flops] flops" }
    set net $next
  }
  return $flops
}

set report [open $reports/scan_chains.txt w]
set seen {}
set counts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [trace_chain $chain]
  lappend counts [llength $flops]
  set wire 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr wire [distance [lindex $flops $index-1] [lindex $flops $index]]
  }
  puts $report [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops, %.0f um between flops" $chain $chain $chain [llength $flops] [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
  foreach flop $flops {
    puts $report "  [$flop getName]"
    dict incr seen [$flop getName]
  }
}
close $report
puts "chain lengths $counts"

set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
if {$spread > $chain_spread} { fail "chain lengths differ by $spread flops" }
if {[dict size $seen] != $flop_count || [tcl::mathop::+ {*}$counts] != $flop_count} {
  fail "[dict size $seen] flops in chains, [tcl::mathop::+ {*}$counts] links, $flop_count flops"
}
foreach chain $chains {
  if {[string match $synchronizer_first_stage [[lindex $chain end] getName]]} { fail "a chain ends on [[lindex $chain end] getName]" }
}
set latch_driver [[[[$block findInst scan_lockup0] findITerm D] getNet] getFirstOutput]
if {[string match $synchronizer_first_stage [[$latch_driver getInst] getName]]} { fail "the lockup latch follows [[$latch_driver getInst] getName]" }

# legalize and buffer the new links
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_1_stitch
save_checkpoint 5_1_stitch
