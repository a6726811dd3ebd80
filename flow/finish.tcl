# Fill, final database and netlist, extracted parasitics and final timing

source flow/setup.tcl
source flow/finish_settings.tcl
source flow/post_place.tcl

read_db $build/6_4_swap.odb
set block [ord::get_db_block]

filler_placement -prefix FILLER_ $filler_masters
global_connect
check_placement -verbose

# Every row must be filled from end to end.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reach [$box xMin]
  if {[dict exists $covered [$box yMin]]} {
    foreach span [lsort -integer -index 0 [dict get $covered [$box yMin]]] {
      lassign $span left right
      if {$right <= $reach || $left >= [$box xMax]} continue
      if {$left > $reach} { incr gaps [expr {($left - $reach) / $site_width}] }
      set reach [expr {max($reach, $right)}]
    }
  }
  if {$reach < [$box xMax]} { incr gaps [expr {([$box xMax] - $reach) / $site_width}] }
}
if {$gaps} { fail "$gaps sites left empty after filling" }

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_checkpoint 6_final
write_def $build/6_final.def
write_verilog -remove_cells $physical_masters $build/6_final.v

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_corner_libraries
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SCE_SDC)
set_propagated_clock [all_clocks]

report_clocks 6_final
report_corners 6_final
report_stage 6_final
