# Floorplan: fixed outline, macro band, taps and pins

source flow/setup.tcl
source flow/floorplan_settings.tcl

read_physical_libraries
read_corner_libraries
read_verilog $build/1_synth.v
link_design sce
read_constraints $::env(SCE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [um [$master getHeight]])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# fixed outline
# The die and core are those of the RTL freeze, so a later RTL change
# leaves the outline as it is. The macro band's M4 pins must still land on
# the M4 tracks (0.012 + k 0.048 um), which the core's height decides.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
lassign $die_size die_width die_height
lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_rows [expr {int(round($core_height / $row_height))}]
set band_rows [expr {int(ceil($macro_height / $row_height))}]
set macro_y [expr {$core_top - $band_rows * $row_height}]
if {abs($core_rows * $row_height - $core_height) > 1e-6} { fail "core height $core_height um is not a whole number of rows" }
if {fmod($macro_y + 1e-6, 0.048) > 2e-6} { fail "macro band at $macro_y um puts the macro pins off the M4 tracks" }
if {$core_left < $die_margin_min} { fail "core starts $core_left um from the die edge" }

puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um" $core_width $core_height $core_rows $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macro band
# Columns of a group alternate MY (pins east) and R0 (pins west), so each
# pair faces a channel and pairs abut on their pinless edges. The bitmap
# group is flush west and the membrane group flush east. The weight pair
# goes as near the middle of the core as the band allows; a gap beside it
# too narrow for rows of 14 um is closed.
proc group_macros {master pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    fail "found [llength $found] $master macros matching $pattern, expected $count"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Column offsets from the group's west edge, each on the site grid. Even
# columns face east across a channel, odd ones abut the next on their
# pinless edge.
proc column_offsets {master columns} {
  set macro_width [um [[[ord::get_db] findMaster $master] getWidth]]
  set offsets {0.0}
  for {set column 1} {$column < $columns} {incr column} {
    set edge [expr {[lindex $offsets end] + $macro_width + ($column % 2 ? $::macro_channel : 0)}]
    lappend offsets [expr {ceil($edge / $::site_width - 1e-6) * $::site_width}]
  }
  return $offsets
}

proc group_width {master columns} {
  set macro_width [um [[[ord::get_db] findMaster $master] getWidth]]
  expr {[lindex [column_offsets $master $columns] end] + $macro_width}
}

set band_bottom [expr {$core_top - $band_rows * $row_height}]

proc place_group {instances columns left} {
  set master [[lindex $instances 0] getMaster]
  set per_column [expr {[llength $instances] / $columns}]
  set column 0
  foreach offset [column_offsets [$master getName] $columns] {
    set y $::band_bottom
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
    for {set level 0} {$level < $per_column} {incr level} {
      set inst [lindex $instances [expr {$column * $per_column + $level}]]
      place_macro -macro_name [$inst getName] -location [list [expr {$left + $offset}] $y] -orientation $orientation -exact
      set y [expr {$y + [um [$master getHeight]] + $::macro_stack_gap}]
    }
    incr column
  }
}

foreach {group spec} $macro_groups {
  lassign $spec master pattern count columns
  set instances($group) [group_macros $master $pattern $count]
  set span($group) [group_width $master $columns]
  set columns_of($group) $columns
}
set bitmap_left $core_left
set membrane_left [expr {$core_left + floor(($core_width - $span(membrane)) / $site_width + 1e-6) * $site_width}]
set shortest_gap [expr {14.0 + 2 * $macro_keepout}]
set weights_first [expr {$bitmap_left + $span(bitmap)}]
set weights_last [expr {$membrane_left - ceil($span(weights) / $site_width - 1e-6) * $site_width}]
if {$weights_last < $weights_first} { fail "the weight pair does not fit between the bitmap and membrane groups" }
set weights_left [expr {$core_left + round(($core_width - $span(weights)) / 2 / $site_width) * $site_width}]
set weights_left [expr {min(max($weights_left, $weights_first), $weights_last)}]
if {$weights_left - $weights_first < $shortest_gap} { set weights_left $weights_first }
if {$weights_last - $weights_left < $shortest_gap} { set weights_left $weights_last }
place_group $instances(bitmap) $columns_of(bitmap) $bitmap_left
place_group $instances(weights) $columns_of(weights) $weights_left
place_group $instances(membrane) $columns_of(membrane) $membrane_left

# Macros must lie inside the core, on the manufacturing grid, and apart.
set placed {}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

# rows and taps
# tapcell starts counting tap_distance from each row segment's west end, so
# the short segments in the macro band get endcaps but no tap. Those get one
# tap at their middle in every row, which keeps every cell within half a
# segment of a tap.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout

set tap_master_db [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
  if {[string match TAP_* [$inst getName]]} {
    dict set tapped [lindex [$inst getLocation] 1] [$inst getName] [lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    dict for {name x} [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
    }
  }
  if {$covered} continue
  set sites [expr {([$box xMax] - [$box xMin]) / [$site getWidth]}]
  set x [expr {[$box xMin] + $sites / 2 * [$site getWidth]}]
  set tap [odb::dbInst_create $block $tap_master_db TAP_SEGMENT_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "added $added taps to short row segments"

# pins
# Each north bus sits over the channel of the macros it feeds, in the
# router's order, valid and ready first and then each bus LSB first. The
# south pins are spread around clk, which sits at the middle of the edge.
proc port_bits {base} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} { return [list $name] }
    if {[regexp [format {^%s\[(\d+)\]$} $base] $name -> index]} { lappend bits [list $index $name] }
  }
  if {![llength $bits]} { fail "no port $base" }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc on_track {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

proc place_row {names centre pitch y} {
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$start + $index * $pitch}]]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

set macro_width_64 [um [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set macro_width_128 [um [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set bus_centre(bitmap) [expr {$bitmap_left + ($macro_width_64 + [lindex [column_offsets fakeram_256x64 2] 1]) / 2}]
set bus_centre(weights) [expr {$weights_left + ($macro_width_128 + [lindex [column_offsets fakeram_256x128 2] 1]) / 2}]
set bus_centre(membrane) [expr {$membrane_left + $span(membrane) / 2}]
foreach {group ports} $north_buses {
  set names {}
  foreach port $ports { lappend names {*}[port_bits $port] }
  place_row $names $bus_centre($group) $north_pin_pitch $die_height
}

set south_names {}
foreach port $south_pins { lappend south_names {*}[port_bits $port] }
set centre_index [lsearch $south_names $south_centre]
set south_centre_x [on_track [expr {$die_width / 2}]]
set south_first [expr {$south_centre_x - $centre_index * $south_pin_pitch}]
set south_middle [expr {$south_first + ([llength $south_names] - 1) * $south_pin_pitch / 2.0}]
place_row $south_names $south_middle $south_pin_pitch 0

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { fail "ports without a pin: $unplaced" }

report_design_area
save_checkpoint 2_floorplan
