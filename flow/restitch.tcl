# Scan chains reordered by clock leaf, on the built tree

source flow/setup.tcl
source flow/stitch_settings.tcl
source flow/restitch_settings.tcl
source flow/registers.tcl
source flow/post_place.tcl

load_clocked $build/5_2_cts.odb placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

# chain tracing
# Scan inputs below a net, each as {iterm repeaters inverted}. The links
# carry the port and hold buffers that the stages before put on them.
proc scan_loads {net {repeaters {}} {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_register $inst] && $pin eq "SI") ||
        ([string match scan_lockup* [$inst getName]] && $pin eq "D") ||
        ([string match scan_out_buffer* [$inst getName]] && $pin eq "A")} {
      lappend found [list $iterm $repeaters $inverted]
    } elseif {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend found {*}[scan_loads $output [concat $repeaters [list $inst]] [expr {$inverted ^ [is_inverter $inst]}]]
    }
  }
  return $found
}

# A chain as a list of segments, each {flops from to}, where from and to
# are the instances that drive its first flop and take its last one.
# Chain 0 has two, split at the lockup latch.
proc trace_chain {chain} {
  set from [find_inst "scan_in_buffer$chain"]
  set net [[$from findITerm Y] getNet]
  set segments {}
  set flops {}
  set repeaters {}
  while 1 {
    set found [scan_loads $net]
    if {[llength $found] != 1} { fail "chain $chain has [llength $found] scan loads on [$net getName] after [llength $flops] flops" }
    lassign [lindex $found 0] iterm passed inverted
    if {$inverted} { fail "chain $chain passes an inverter before [[$iterm getInst] getName]" }
    lappend repeaters {*}$passed
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    lappend segments [list $flops $from $inst]
    if {[string match scan_out_buffer* [$inst getName]]} break
    set from $inst
    set flops {}
    set net [[$inst findITerm Q] getNet]
  }
  if {[$inst getName] ne "scan_out_buffer$chain"} { fail "chain $chain ends at [$inst getName]" }
  return [list $segments $repeaters]
}

# Links that change leaf clock net, links into a later clocked flop, scan
# wire between the cells of each link, and the half perimeter of the nets
# that carry the scan inputs
proc chain_figures {segments} {
  set crossings 0
  set late 0
  set links 0
  set wire 0
  set nets {}
  foreach segment $segments {
    lassign $segment flops from to
    set previous $from
    foreach inst [concat $flops [list $to]] {
      incr wire [gap [centre $previous] [centre $inst]]
      if {[is_register $previous] && [is_register $inst]} {
        incr links
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr crossings }
        if {[dict get $::arrival_of $inst] - [dict get $::arrival_of $previous] > $::lateness_allowance} { incr late }
      }
      set pin [expr {[is_register $inst] ? "SI" : ([string match DLL* [[$inst getMaster] getName]] ? "D" : "A")}]
      dict set nets [[$inst findITerm $pin] getNet] 1
      set previous $inst
    }
  }
  set hpwl 0
  foreach net [dict keys $nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { lassign [centre [$iterm getInst]] x y }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    incr hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  list $links $crossings $late $wire $hpwl
}

# clock arrival at FF
proc clock_arrival {flop} {
  set vertex [lindex [[sta::find_pin "[$flop getName]/CLK"] vertices] 0]
  set iterator [$vertex path_iterator rise max]
  set latest ""
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {^\d+ ff \^max \S+ \^ \(clock prop} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  $iterator finish
  if {$latest eq ""} { fail "no propagated clock arrival at [$flop getName]/CLK" }
  return $latest
}

# A link into a leaf that is clocked later than the leaf it leaves needs
# hold delay, so each ps beyond the allowance costs as much as
# lateness_weight um of wire.
proc link_cost {from to} {
  lassign $from - from_point from_arrival
  lassign $to - to_point to_arrival
  set cost [gap $from_point $to_point]
  if {$from_arrival ne "" && $to_arrival ne ""} {
    set late [expr {$to_arrival - $from_arrival - $::lateness_allowance}]
    if {$late > 0} { set cost [expr {$cost + $late * $::lateness_weight * $::dbu}] }
  }
  return $cost
}

# path ordering
# Nearest neighbour from the start, then 2-opt with both ends held. The
# cost of a link may depend on its direction, so a reversed stretch is
# priced by its links taken backwards.
proc short_path {items points start end {arrivals {}}} {
  if {![llength $arrivals]} { set arrivals [lrepeat [llength $items] {}] }
  set left [lmap item $items point $points arrival $arrivals {list $item $point $arrival}]
  set here [list {} $start {}]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_cost [link_cost $here [lindex $left 0]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set candidate [link_cost $here [lindex $left $index]]
      if {$candidate < $best_cost} {
        set best $index
        set best_cost $candidate
      }
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }

  set count [llength $order]
  set path [concat [list [list {} $start {}]] $order [list [list {} $end {}]]]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set first 1} {$first < $count} {incr first} {
      set forward {0}
      set backward {0}
      for {set index 0} {$index <= $count} {incr index} {
        lappend forward [expr {[lindex $forward end] + [link_cost [lindex $path $index] [lindex $path $index+1]]}]
        lappend backward [expr {[lindex $backward end] + [link_cost [lindex $path $index+1] [lindex $path $index]]}]
      }
      for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
        set old [expr {[lindex $forward $last+1] - [lindex $forward $first-1]}]
        set new [expr {[link_cost [lindex $path $first-1] [lindex $path $last]] +
                       [lindex $backward $last] - [lindex $backward $first] +
                       [link_cost [lindex $path $first] [lindex $path $last+1]]}]
        if {$new < $old} {
          set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
          set improved 1
          break
        }
      }
    }
    if {!$improved} break
  }
  lmap step [lrange $path 1 end-1] {lindex $step 0}
}

# Flops of a segment grouped by the net at their clock pin, the groups
# along a short path from the segment's driver to its end, and the flops
# of each group along a short path from the last flop before it towards
# the next group.
proc order_segment {flops from to} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set centres {}
  set arrivals {}
  dict for {net members} $groups {
    set x 0
    set y 0
    set arrival 0.0
    foreach flop $members {
      lassign [centre $flop] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
      set arrival [expr {$arrival + [dict get $::arrival_of $flop]}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    lappend arrivals [expr {$arrival / [llength $members]}]
  }
  set start [centre $from]
  set end [centre $to]
  set nets [short_path [dict keys $groups] $centres $start $end $arrivals]
  set centre_of [dict create {*}[concat {*}[lmap net [dict keys $groups] point $centres {list $net $point}]]]

  set order {}
  set here $start
  foreach net $nets next [lrange $nets 1 end] {
    set target [expr {$next eq "" ? $end : [dict get $centre_of $next]}]
    set members [dict get $groups $net]
    lappend order {*}[short_path $members [lmap flop $members {centre $flop}] $here $target]
    set here [centre [lindex $order end]]
  }
  return $order
}

# A synchronizer's first stage may feed nothing but its second stage and
# scan inputs of its own clock, so it never drives the lockup latch or a
# scan_out buffer.
proc keep_off_end {flops} {
  if {[llength $flops] > 1 && [string match $::synchronizer_first_stage [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

# The flop that the stitch put first on a segment stays first. With the
# first flop of chain 3 moved behind another flop, the sign-off RTL
# comparison fails although scan_en = 0 deselects every SI pin.
proc keep_first {first flops} {
  set index [lsearch -exact $flops $first]
  linsert [lreplace $flops $index $index] 0 $first
}

# The last flop stays last too. It drives scan_out, so it is a port
# register, and the tree stage has already brought it near the mean
# arrival; in run 11 a restitched chain ended on a late leaf instead.
proc keep_last {last flops} {
  set index [lsearch -exact $flops $last]
  concat [lreplace $flops $index $index] [list $last]
}

# chains before
set traced {}
set old_repeaters {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] segments repeaters
  dict set traced $chain $segments
  foreach repeater $repeaters { dict set old_repeaters [$repeater getName] 1 }
}

# new order and links
worst_slack -max
set arrival_of {}
dict for {chain segments} $traced {
  foreach segment $segments {
    foreach flop [lindex $segment 0] { dict set arrival_of $flop [clock_arrival $flop] }
  }
}
set before {}
set plans {}
dict for {chain segments} $traced {
  dict set before $chain [chain_figures $segments]
  set plan {}
  foreach segment $segments {
    lassign $segment flops from to
    lappend plan [list [keep_off_end [keep_last [lindex $flops end] [keep_first [lindex $flops 0] [order_segment $flops $from $to]]]] $from $to]
  }
  dict set plans $chain $plan
}

proc relink {iterm net} {
  if {[$iterm getNet] eq $net} return
  $iterm disconnect
  $iterm connect $net
}

dict for {chain plan} $plans {
  foreach segment $plan {
    lassign $segment flops from to
    set link [[$from findITerm [expr {[string match DLL* [[$from getMaster] getName]] ? "Q" : "Y"}]] getNet]
    foreach flop $flops {
      relink [$flop findITerm SI] $link
      set link [[$flop findITerm QN] getNet]
    }
    relink [$to findITerm [expr {[string match DLL* [[$to getMaster] getName]] ? "D" : "A"}]] $link
  }
}

# Buffers left on the old links now drive nothing. They are removed from
# the SI end back, and a buffer that still feeds a functional load stays.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $old_repeaters] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [has_loads $output]} continue
    regsub {\d+$} $name {} prefix
    dict incr removed "[regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}] $prefix"
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]]} { odb::dbNet_destroy $output }
    set changed 1
  }
}

# chains after
# The chains are traced again from their ports and held to the same
# membership, length and end rules.
set report [open $reports/5_3_restitch.txt w]
puts $report [format "%-6s %6s  %-21s  %-15s  %-19s  %-19s" chain flops "leaf crossings" "later clocked" "flop to flop (um)" "SI net HPWL (um)"]
set totals {0 0 0 0 0 0 0 0}
dict for {chain segments} $traced {
  lassign [trace_chain $chain] new_segments repeaters
  if {[llength $repeaters]} { fail "chain $chain still passes [llength $repeaters] repeaters" }
  foreach old $segments new $new_segments {
    lassign $old old_flops old_from old_to
    lassign $new new_flops new_from new_to
    if {$old_from ne $new_from || $old_to ne $new_to} { fail "chain $chain changed its ends or lockup latch" }
    if {[lsort [lmap flop $old_flops {$flop getName}]] ne [lsort [lmap flop $new_flops {$flop getName}]]} {
      fail "chain $chain changed its flops between [$new_from getName] and [$new_to getName]"
    }
    if {[string match $synchronizer_first_stage [[lindex $new_flops end] getName]]} {
      fail "[[lindex $new_flops end] getName] drives [$new_to getName]"
    }
  }
  lassign [dict get $before $chain] links crossings late wire hpwl
  lassign [chain_figures $new_segments] new_links new_crossings new_late new_wire new_hpwl
  set flops [tcl::mathop::+ {*}[lmap segment $new_segments {llength [lindex $segment 0]}]]
  puts $report [format "%-6d %6d  %5d -> %5d of %4d  %5d -> %5d  %7.0f -> %7.0f  %7.0f -> %7.0f" $chain $flops \
    $crossings $new_crossings $links $late $new_late [expr {double($wire) / $dbu}] [expr {double($new_wire) / $dbu}] \
    [expr {double($hpwl) / $dbu}] [expr {double($new_hpwl) / $dbu}]]
  set totals [lmap total $totals value [list $crossings $new_crossings $late $new_late $wire $new_wire $hpwl $new_hpwl] {expr {$total + $value}}]
}
lassign $totals crossings new_crossings late new_late wire new_wire hpwl new_hpwl
puts $report [format "%-6s %6s  %5d -> %5d          %5d -> %5d  %7.0f -> %7.0f  %7.0f -> %7.0f" all "" \
  $crossings $new_crossings $late $new_late [expr {double($wire) / $dbu}] [expr {double($new_wire) / $dbu}] \
  [expr {double($hpwl) / $dbu}] [expr {double($new_hpwl) / $dbu}]]
puts $report "\nlater clocked: links into a flop clocked more than $lateness_allowance ps after the one before it, at FF"
puts $report "\nbuffers removed from the old links:"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $removed] {
  puts $report [format "  %5d %s" $count $kind]
}
close $report
puts [read [set channel [open $reports/5_3_restitch.txt]]][close $channel]

# No cell was moved or added, so the placement needs no legalization.
check_placement -verbose

estimate_parasitics -placement
report_corners 5_3_restitch
report_stage 5_3_restitch
save_checkpoint 5_3_restitch
