# Hold slack of one database under a stage's parasitic estimate and under its routed SPEF

source flow/setup.tcl
source flow/post_place.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

# The estimate is placement, global_routing, or a SPEF file that is read
# over placement estimates, as the ECO does. The routed SPEF must be
# extracted from the same database.
set database [setting SCE_MOVEMENT_DB]
set estimate [setting SCE_MOVEMENT_ESTIMATE]
set routed [setting SCE_MOVEMENT_ROUTED]
set name [setting SCE_MOVEMENT_NAME hold_movement]
if {![file isfile $database]} { fail "no database $database" }
if {$estimate ni {placement global_routing} && ![file isfile $estimate]} { fail "estimate '$estimate' is neither placement, global_routing nor a SPEF file" }
if {![file isfile $routed]} { fail "no routed SPEF $routed" }
if {![file isfile [setting SCE_SDC]]} { fail "no SDC $::env(SCE_SDC)" }

# Signal nets of the database that a SPEF leaves out. Names are compared
# without escapes, because the SPEF escapes brackets that odb may not.
proc nets_missing_from {spef} {
  set map {}
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} break
  }
  while {[gets $channel line] >= 0} {
    if {[string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} break
    if {[regexp {^(\*\d+)\s+(\S+)} $line -> index net]} { dict set map $index [string map {\\ ""} $net] }
  }
  set found {}
  while {1} {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
      if {[dict exists $map $net]} { set net [dict get $map $net] }
      dict set found [string map {\\ ""} $net] 1
    }
    if {[gets $channel line] < 0} break
  }
  close $channel
  if {![dict size $found]} { fail "no D_NET in $spef" }
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {![dict exists $found [string map {\\ ""} [$net getName]]]} { lappend missing [$net getName] }
  }
  return $missing
}

# Reads a SPEF for both corners and returns the warnings it gave.
proc read_parasitics {spef} {
  set log $::reports/$::name.$::pass.spef.log
  sta::redirect_file_begin $log
  set failed [catch {
    foreach corner {ss ff} { read_spef -corner $corner $spef }
  } message]
  sta::redirect_file_end
  set text [read [set channel [open $log]]][close $channel]
  if {$failed} { fail "read_spef $spef: $message" }
  regexp -all -inline -line {^\[WARNING.*$} $text
}

# Clock net at the clock pin of every register and macro
proc clock_nets {} {
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { dict set nets [get_full_name [$pin instance]] [get_full_name $net] }
  }
  return $nets
}

# Endpoint kind (SI link, D pin, macro pin, other) and whether the launch
# and capture registers hang on one leaf clock net
proc endpoint_class {pin start} {
  set kind other
  set leaf other
  if {[$pin is_top_level_port]} { return [list $kind $leaf] }
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin name]
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $master] && $pin_name in {SI D}} {
    set kind $pin_name
  }
  if {![$start is_top_level_port]} {
    set launch [get_full_name [$start instance]]
    set capture [get_full_name $cell]
    if {[dict exists $::leaves $launch] && [dict exists $::leaves $capture]
        && [dict get $::leaves $launch] eq [dict get $::leaves $capture]} {
      set leaf same
    }
  }
  list $kind $leaf
}

# Hold buffers and delay cells on the data path, by the names that
# repair_timing and the ECO's delay-cell rounds give them
proc pads {path start} {
  set cells {}
  foreach pin [$path pins] {
    if {$pin eq $start} break
    if {[$pin is_top_level_port]} continue
    set cell [$pin instance]
    if {[regexp {^(hold|eco_delay)\d+$} [get_full_name $cell]] && [regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  dict size $cells
}

# Worst hold path of every endpoint at one corner, one line each.
# OpenSTA's clock skew of a hold path is launch minus capture clock, less
# the uncertainty and the common-path credit, and capture clock plus hold
# time minus required time is the credit less the uncertainty (both checked
# by hand on three paths of run 17's first route). Skew plus twice the
# latter is the clocks' share of the slack less three uncertainties, and
# only its change is used.
proc write_ends {channel corner} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set pin [$path_end pin]
    set slack [$path_end slack]
    if {![string is double -strict $slack]} { fail "no hold slack at [get_full_name $pin]" }
    set path [$path_end path]
    set start [[$path start_path] pin]
    set credit [expr {[$path_end target_clk_delay] + [$path_end margin] - [$path_end data_required_time]}]
    set clock [expr {[$path_end clk_skew] + 2 * $credit}]
    puts $channel [format "%s %s %.3f %.3f %s %s %d" $corner [get_full_name $pin] [expr {$slack * 1e12}] \
      [expr {$clock * 1e12}] {*}[endpoint_class $pin $start] [pads $path $start]]
    incr count
  }
  if {!$count} { fail "no hold endpoint at $corner" }
}

# One source in a session of its own, so that the SDC picks its port
# reference register under that source, as the flow's stages and sign-off
# do. Reading the routed SPEF over the estimate in one session moved the
# slack of 274 port paths of run 17 by up to 4 ps.
if {[info exists ::env(SCE_MOVEMENT_PASS)]} {
  set pass $::env(SCE_MOVEMENT_PASS)
  read_db $database
  read_corner_libraries
  apply_dont_use
  set_parasitic_layers
  set source [expr {$pass eq "routed" ? $routed : $estimate}]
  switch $source {
    placement { estimate_parasitics -placement }
    global_routing {
      if {![grt::have_routes]} { fail "$database keeps no global route guides" }
      estimate_parasitics -global_routing
    }
    default {
      estimate_parasitics -placement
      set warnings [read_parasitics $source]
      set missing [nets_missing_from $source]
      if {$pass eq "routed" && [llength $warnings]} { fail "$source does not fit $database: [lindex $warnings 0]" }
      if {$pass eq "routed" && [llength $missing]} { fail "[llength $missing] signal nets of $database are not in $source, first [lindex $missing 0]" }
      set capped [expr {[lsearch -glob $warnings {*message limit*}] >= 0 ? ", up to the tool's message limit" : ""}]
      puts "pass $pass: [llength $missing] signal nets not in $source, [llength $warnings] read_spef warnings$capped"
    }
  }
  set ::clock_tree_built 1
  read_constraints $::env(SCE_SDC)
  set_propagated_clock [all_clocks]
  set leaves [clock_nets]
  set channel [open $reports/$name.$pass.ends w]
  foreach corner {ff ss} { write_ends $channel $corner }
  close $channel
  exit
}

foreach pass {estimate routed} {
  set log $reports/$name.$pass.log
  file delete $reports/$name.$pass.ends
  set failed [catch {
    exec env SCE_MOVEMENT_PASS=$pass openroad -no_init -threads [ord::thread_count] -exit [info script] >& $log
  } message]
  set text [read [set channel [open $log]]][close $channel]
  if {$failed || ![file exists $reports/$name.$pass.ends]} {
    puts [join [lrange [split [string trim $text] \n] end-10 end] \n]
    fail "the $pass pass failed (log $log): $message"
  }
  foreach line [split $text \n] {
    if {[string match "pass $pass:*" $line]} { puts $line }
  }
  if {$pass eq "estimate" && $estimate eq "global_routing"} {
    set unguided [llength [lsort -unique [regexp -all -inline {Missing route to pin \S+} $text]]]
    set capped [expr {[string match {*EST-0026\] message limit*} $text] ? ", and more after the tool's message limit" : ""}]
    puts "pass estimate: $unguided pins without a guide (EST-0026)$capped"
  }
}

# {corner {endpoint {slack clock kind leaf pads}}} of each pass
proc read_ends {pass} {
  set ends {}
  set channel [open $::reports/$::name.$pass.ends]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 7} { fail "unparsed line in the $pass pass: $line" }
    lassign $line corner endpoint slack skew kind leaf pads
    dict set ends $corner $endpoint [list $slack $skew $kind $leaf $pads]
  }
  close $channel
  return $ends
}
set timing [dict create estimate [read_ends estimate] routed [read_ends routed]]

# One row per endpoint, both corners; kind, leaf and pads of the routed path
foreach corner {ff ss} {
  foreach {from to} {estimate routed routed estimate} {
    if {![dict exists $timing $from $corner]} { fail "no $corner endpoint in the $from pass" }
    foreach endpoint [dict keys [dict get $timing $from $corner]] {
      if {![dict exists $timing $to $corner $endpoint]} { fail "$endpoint has a hold check at $corner in the $from pass only" }
    }
  }
}
set rows {}
set unchanged 1
dict for {endpoint values} [dict get $timing routed ff] {
  lassign $values - - kind leaf pads
  set row [list $endpoint $kind $leaf $pads]
  foreach corner {ff ss} {
    lassign [dict get $timing estimate $corner $endpoint] estimate_slack estimate_clock
    lassign [dict get $timing routed $corner $endpoint] routed_slack routed_clock
    if {$estimate_slack != $routed_slack} { set unchanged 0 }
    lappend row $estimate_slack $routed_slack [expr {$routed_slack - $estimate_slack}] [expr {$routed_clock - $estimate_clock}]
  }
  lappend rows $row
}
if {$unchanged} { fail "both sources give the same hold slack at every endpoint" }

set table $reports/$name.txt
set channel [open $table w]
puts $channel "# $database, estimate $estimate, routed $routed"
puts $channel "# ps; change = routed - estimate; clock = change of launch minus capture clock with the common-path credit"
puts $channel "endpoint kind leaf pads ff_estimate ff_routed ff_change ff_clock ss_estimate ss_routed ss_change ss_clock"
foreach row $rows {
  puts $channel [format "%s %s %s %d %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" {*}$row]
}
close $channel

# Summary per corner and group. Percentiles are nearest rank on the
# changes sorted from the largest loss up. The clock and data columns
# split the mean change of the endpoints that lose more than 5 ps into the
# clocks' share and the rest (data path and the hold time of the pin).
proc percentile {sorted fraction} {
  lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
}

set near_limit 40
set groups {
  {all * * *} {{not SI, one leaf} * * *} {{SI, one leaf} SI same *} {{  without pads} SI same 0}
  {{SI, two leaves} SI other *} {{D, one leaf} D same *} {{D, two leaves} D other *} {macro macro * *}
  {other other * *}
}
set summary $reports/$name.summary.txt
set channel [open $summary w]
puts $channel "database $database"
puts $channel "estimate $estimate"
puts $channel "routed $routed"
foreach corner {ff ss} column {4 8} {
  foreach subset {all near} {
    puts $channel ""
    if {$subset eq "all"} {
      puts $channel "hold at [string toupper $corner], every endpoint (ps)"
    } else {
      puts $channel "hold at [string toupper $corner], endpoints under $near_limit ps on the estimate (ps)"
    }
    puts $channel [format "%-16s %6s %7s %7s %7s %7s %6s %6s %6s %6s %7s %7s %15s %13s" \
      group count worst p0.1 p1 p5 ">2" ">5" ">10" ">15" clock data lowest_estimate lowest_routed]
    foreach group $groups {
      lassign $group label kind leaf pads
      set changes {}
      set over {2 0 5 0 10 0 15 0}
      set clock_sum 0.0
      set data_sum 0.0
      set estimate_min ""
      set routed_min ""
      foreach row $rows {
        if {![string match $kind [lindex $row 1]] || ![string match $leaf [lindex $row 2]] || ![string match $pads [lindex $row 3]]} continue
        if {$label eq "not SI, one leaf" && [lrange $row 1 2] eq {SI same}} continue
        lassign [lrange $row $column [expr {$column + 3}]] estimate_slack routed_slack change clock
        if {$subset eq "near" && $estimate_slack >= $near_limit} continue
        lappend changes $change
        dict for {limit count} $over {
          if {$change < -$limit} { dict incr over $limit }
        }
        if {$change < -5} {
          set clock_sum [expr {$clock_sum + $clock}]
          set data_sum [expr {$data_sum + $change - $clock}]
        }
        if {$estimate_min eq "" || $estimate_slack < $estimate_min} { set estimate_min $estimate_slack }
        if {$routed_min eq "" || $routed_slack < $routed_min} { set routed_min $routed_slack }
      }
      if {![llength $changes]} {
        puts $channel [format "%-16s %6d" $label 0]
        continue
      }
      set sorted [lsort -real $changes]
      set losing [dict get $over 5]
      puts $channel [format "%-16s %6d %7.1f %7.1f %7.1f %7.1f %6d %6d %6d %6d %7s %7s %15.1f %13.1f" \
        $label [llength $sorted] [lindex $sorted 0] [percentile $sorted 0.001] [percentile $sorted 0.01] [percentile $sorted 0.05] \
        [dict get $over 2] [dict get $over 5] [dict get $over 10] [dict get $over 15] \
        [expr {$losing ? [format %.1f [expr {$clock_sum / $losing}]] : "-"}] \
        [expr {$losing ? [format %.1f [expr {$data_sum / $losing}]] : "-"}] \
        $estimate_min $routed_min]
    }
  }
}
close $channel
puts [read [set channel [open $summary]]][close $channel]
puts "endpoints in $table"
