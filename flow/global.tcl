# Global placement, timing driven

source flow/setup.tcl
source flow/place_settings.tcl

load_checkpoint $build/4_1_scan.odb
check_constraints

# The synthesis buffers are removed first. Timing-driven placement buffers
# the nets again from the placed wires, and with ABC's buffers left in, its
# rebuffering pass took three times as long.
remove_buffers

# port buffers
# buffer_ports and repair_design both leave alone a net that case analysis
# holds, so scan_en gets its own port buffer, and the case analysis is
# lifted while the placer repairs. Otherwise the unbuffered scan_en tree,
# with a slew of tens of ns, sets the worst slack that drives placement.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer -net_name scan_en_buffered

# placement guides
# The global placer keeps a group's cells inside its region and every other
# cell out of it, whatever the region type, and detailed placement would push
# clones and repair buffers out too. The guides therefore shape an untimed
# first placement only, and are removed before the timing-driven placement,
# which starts from it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}] }
}

proc guide_edge {spec} {
  lassign $spec pattern column
  set core [$::block getCoreArea]
  if {$pattern eq "core"} { return [expr {$column eq "west" ? [$core xMin] : [$core xMax]}] }
  set wests {}
  set east 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    lappend wests [[$inst getBBox] xMin]
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
  set wests [lsort -integer -unique $wests]
  if {$column eq "end"} { return $east }
  if {$column >= [llength $wests]} { fail "guide edge $spec: only [llength $wests] macro columns" }
  return [lindex $wests $column]
}

set dbu [$block getDbUnitsPerMicron]
set channel [expr {round($guide_channel * $dbu)}]
set bits {}
set groups {}
foreach {guide patterns west east} $placement_guides {
  set left [guide_edge $west]
  set right [guide_edge $east]
  if {$left > [$core xMin]} { set left [expr {$left + $channel / 2}] }
  if {$right < [$core xMax]} { set right [expr {$right - $channel / 2}] }
  set region [odb::dbRegion_create $block guide_$guide]
  odb::dbBox_create $region $left [$core yMin] $right [expr {$band_bottom - $channel}]
  dict set groups $guide [odb::dbGroup_create $region guide_$guide]
  dict set bits $guide [expr {2 << [dict size $bits]}]
  puts [format "guide %s: x %.1f to %.1f um" $guide [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}

# Labels spread backwards from each register through combinational cells.
# A cell joins a guide when every register it feeds belongs to that guide.
# Macros, output ports and other registers carry the free label (1).
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend queue [list $inst 1]
    continue
  }
  if {![$master isSequential]} continue
  set name [string map {\\ {} [ < ] >} [$inst getName]]
  set label($inst) 1
  foreach {guide patterns west east} $placement_guides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set label($inst) [dict get $bits $guide] }
    }
  }
  lappend queue [list $inst $label($inst)]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend queue [list [$iterm getInst] 1] }
  }
}

for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] inst bit
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {![info exists cone($source)]} { set cone($source) 0 }
      if {$cone($source) & $bit} continue
      set cone($source) [expr {$cone($source) | $bit}]
      lappend queue [list $source $bit]
    }
  }
}

foreach {guide patterns west east} $placement_guides {
  set bit [dict get $bits $guide]
  set group [dict get $groups $guide]
  set area 0.0
  foreach inst [concat [array names label] [array names cone]] {
    if {([info exists label($inst)] ? $label($inst) : $cone($inst)) != $bit} continue
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "guide %s: %d cells, %.1f um2" $guide [llength [$group getInsts]] $area]
}
array unset label
array unset cone

# On the present netlist this pass diverges below an overflow of about 0.27
# and falls back to its snapshot of least wire length (GPL-0998). That is
# coarse but good enough as the start of the pass below.
global_placement -density $place_density

dict for {guide group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

unset_case_analysis [get_ports scan_en]
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
report_stage 4_2_global
save_checkpoint 4_2_global
