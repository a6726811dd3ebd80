# Floorplan and scan targets of the sce block (openroad -no_init -exit scripts/check_floorplan.tcl)

source flow/floorplan_settings.tcl
source flow/pdn_settings.tcl
source flow/registers.tcl

set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/sce/2_floorplan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/sce/4_place.odb"}]

set failures 0
set checks 0
proc result {name passed detail} {
  incr ::checks
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc open_block {file} {
  if {![file exists $file]} {
    puts "FAIL database: $file does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    puts "FAIL database: $file holds no block"
    exit 1
  }
  return $block
}

proc um {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

# fixed outline of the RTL freeze, and the die-area goal
set die_area_goal 35028
lassign $die_size fixed_width fixed_height

# utilization at the floorplan
set block [open_block $floorplan_file]
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {$utilization <= 100}] [format "%.2f%% of the core at the floorplan (cells, taps and macros)" $utilization]

# outline
set block [open_block $placed_file]
set die [$block getDieArea]
set die_width [um $block [$die dx]]
set die_height [um $block [$die dy]]
set ratio [expr {$die_width / $die_height}]
result outline [expr {abs($die_width - $fixed_width) < 1e-6 && abs($die_height - $fixed_height) < 1e-6}] \
  [format "die %.3f x %.3f um, %.3f:1 (fixed %.3f x %.3f um)" $die_width $die_height $ratio $fixed_width $fixed_height]
result die_area [expr {$die_width * $die_height <= $die_area_goal}] [format "die %.1f um2 (at most %d)" [expr {$die_width * $die_height}] $die_area_goal]
set core [$block getCoreArea]
set core_now [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {um $block $value}]
result core [expr {[join [lmap a $core_now b $core_box {expr {abs($a - $b) < 1e-6}}] ""] eq "1111"}] "core $core_now um (fixed $core_box)"

# macros
set core [$block getCoreArea]
set core_left [um $block [$core xMin]]
set core_right [um $block [$core xMax]]
set core_bottom [um $block [$core yMin]]
set core_top [um $block [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [um $block [[$row getSite] getWidth]]
set row_height [um $block [[$row getSite] getHeight]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grouped 0
foreach {group spec} $macro_groups {
  lassign $spec master pattern count columns
  set members [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] ? $inst : [continue]}}]
  incr grouped [llength $members]
  result macros_$group [expr {[llength $members] == $count}] "[llength $members] $master macros match $pattern (expected $count)"
}
result macros_all [expr {$grouped == [llength $macros] && [llength $macros] == 10}] "[llength $macros] macros in the block, $grouped of them in the three groups"

# Each macro lies in the north band, on the site and row grid, with its M4
# pins on track; R0 has its pins west, MY east, and nothing else is allowed.
set problems {}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [um $block [$box xMin]]
  set right [um $block [$box xMax]]
  set bottom [um $block [$box yMin]]
  set top [um $block [$box yMax]]
  set name [$inst getName]
  set orient [$inst getOrient]
  lappend boxes [list $left $right $bottom $top $orient $name]
  if {$orient ni {R0 MY}} { lappend problems "$name is $orient" }
  if {$left < $core_left - 1e-6 || $right > $core_right + 1e-6 || $bottom < $core_bottom - 1e-6 || $top > $core_top + 1e-6} { lappend problems "$name leaves the core" }
  set sites [expr {($left - $core_left) / $site_width}]
  if {abs($sites - round($sites)) > 1e-3} { lappend problems "$name is off the site grid" }
  set track [expr {fmod($bottom + 1e-6, 0.048)}]
  if {$track > 2e-6} { lappend problems "$name has its M4 pins off track" }
}
foreach column [lsort -unique [lmap box $boxes {lindex $box 0}]] {
  set stack [lsort -real -index 2 [lmap box $boxes {expr {[lindex $box 0] == $column ? $box : [continue]}}]]
  set reach [expr {[lindex $stack 0 2] - $macro_stack_gap}]
  foreach box $stack {
    if {abs([lindex $box 2] - $reach - $macro_stack_gap) > 1e-3} { lappend problems "[lindex $box 5] does not stand $macro_stack_gap um above the macro below it" }
    set reach [lindex $box 3]
  }
  if {$core_top - $reach > $row_height + 1e-6} { lappend problems "column at [format %.3f $column] um ends [format %.3f [expr {$core_top - $reach}]] um below the north core edge" }
}
result macro_placement [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "all in the north band, R0 or MY, on the site grid with pins on the M4 tracks, stacked $macro_stack_gap um apart"}]

# Neighbours across a channel face each other with their pins; neighbours
# that touch meet on pinless edges; the outermost macros sit on the core's
# west and east edges.
set problems {}
set columns [lsort -real -index 0 [lsort -unique -index 0 $boxes]]
for {set index 0} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns $index] left right bottom top orient name
  if {$index == 0 && $left - $core_left > $site_width} { lappend problems "west column [format %.3f [expr {$left - $core_left}]] um from the core edge" }
  if {$index == [llength $columns] - 1} {
    if {$core_right - $right > $site_width} { lappend problems "east column [format %.3f [expr {$core_right - $right}]] um from the core edge" }
    continue
  }
  lassign [lindex $columns $index+1] next_left next_right next_bottom next_top next_orient next_name
  set gap [expr {$next_left - $right}]
  if {$orient eq "MY"} {
    if {$next_orient ne "R0" || abs($gap - $macro_channel) > 2 * $site_width} { lappend problems "$name faces $next_name across [format %.3f $gap] um ($next_orient)" }
  } elseif {$next_orient eq "MY" && $gap > 2 * $site_width && $gap - 2 * $macro_keepout < 14.0} {
    lappend problems "$name and $next_name leave [format %.3f $gap] um, too short for tapped rows"
  } elseif {$next_orient ne "MY"} {
    lappend problems "$name (R0) is followed by $next_name ($next_orient)"
  }
}
result macro_orientation [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "[llength $columns] columns: pins face [expr {[llength $columns] / 2}] channels of $macro_channel um, pinless edges abut or meet a gap, groups flush west and east"}]

# No cell other than taps lies within the keep-out around a macro.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set left [um $block [$box xMin]]
  set right [um $block [$box xMax]]
  set bottom [um $block [$box yMin]]
  set top [um $block [$box yMax]]
  foreach macro $boxes {
    lassign $macro macro_left macro_right macro_bottom macro_top
    if {$right > $macro_left - $macro_keepout + 1e-6 && $left < $macro_right + $macro_keepout - 1e-6 &&
        $top > $macro_bottom - $macro_keepout + 1e-6 && $bottom < $macro_top + $macro_keepout - 1e-6} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result macro_keepout [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_keepout um of a macro[expr {[llength $intruders] ? ", first [lrange $intruders 0 4]" : ""}]"

# pins
proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} { return [list $name] }
    if {[regexp [format {^%s\[(\d+)\]$} $base] $name -> index]} { lappend bits [list $index $name] }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}

proc check_edge {block edge expected} {
  set die [$block getDieArea]
  set problems {}
  set last ""
  set previous ""
  foreach name $expected {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend problems "no port $name"; continue }
    set place [pin_place $bterm]
    if {$place eq ""} { lappend problems "$name has no pin"; continue }
    lassign $place x y layer
    set on_edge [expr {$edge eq "north" ? [$die yMax] - $y < [$die dy] / 100 : $y - [$die yMin] < [$die dy] / 100}]
    if {!$on_edge} { lappend problems "$name is not on the $edge edge" }
    if {$layer ne $::pin_layer} { lappend problems "$name is on $layer" }
    if {$last ne "" && $x <= $last} { lappend problems "$name lies west of $previous" }
    set last $x
    set previous $name
  }
  return $problems
}

set north {}
foreach {group ports} $north_buses {
  foreach port $ports { lappend north {*}[port_bits $block $port] }
}
set problems [check_edge $block north $north]
result pins_north [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength $north] pins west to east: spike-map write, weight load, spike out, valid and ready first, buses LSB first"}]

set south {}
foreach port $south_pins { lappend south {*}[port_bits $block $port] }
set problems [check_edge $block south $south]
set clock_x [expr {[lindex [pin_place [$block findBTerm $south_centre]] 0] - ([$die xMin] + [$die xMax]) / 2.0}]
if {abs([um $block $clock_x]) > $south_pin_pitch} { lappend problems "$south_centre is [format %.2f [um $block $clock_x]] um from the middle" }
result pins_south [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength $south] pins: clocks, resets, ring, handshake and scan, $south_centre at the middle"}]

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
}
result pins_all [expr {$signal_ports == [llength $north] + [llength $south]}] "$signal_ports signal ports, [llength $north] north and [llength $south] south"

# routing layers: signals on M1 to M7, nothing of ours above M7
set problems {}
if {[catch {source flow/route_settings.tcl}]} {
  lappend problems "flow/route_settings.tcl cannot be read"
} else {
  foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    if {![regexp {^M([1-9])-M([1-9])$} $range -> bottom top] || $top > 7} { lappend problems "$kind layers $range" }
  }
}
result routing_settings [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "flow routes signals on $signal_layers and clocks on $clock_layers"}]

set highest [[[[$block getDataBase] getTech] findLayer M7] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} { lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $highest} { lappend problems "[$net getName] strap on [$layer getName]"; break }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} { lappend problems "[$net getName] routed on [$layer getName]"; break }
      }
    }
  }
}
result routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "pins, straps and wires on M1 to M7"}]

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_pins]
result supply_pins [expr {$supply_layers eq "M7"}] "block supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}] ([llength $supply_pins] shapes, expected M7)"

# scan: every register a scan flop with SE on the scan_en tree
set scan_enable [$block findBTerm scan_en]
set enable_tree [lindex [leaf_loads [$scan_enable getNet]] 0]
set enabled {}
foreach load $enable_tree {
  set iterm [lindex $load 0]
  if {[[$iterm getMTerm] getName] eq "SE"} { dict set enabled [[$iterm getInst] getName] 1 }
}
set plain {}
set registers 0
set unreached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { lappend plain [$inst getName] }
  if {![is_register $inst]} continue
  incr registers
  if {![dict exists $enabled [$inst getName]]} { lappend unreached [$inst getName] }
}
result scan_flops [expr {![llength $plain] && ![llength $unreached] && $registers > 0}] "$registers scan flops, [llength $plain] plain flops, [llength $unreached] without scan_en on SE[expr {[llength $unreached] ? ", first [lrange $unreached 0 4]" : ""}]"

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures > 0}]
