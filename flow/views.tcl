# Hand-off views of the routed block, one corner per session (SCE_CORNER=ss or ff)

source flow/setup.tcl

set corner [expr {[info exists ::env(SCE_CORNER)] ? $::env(SCE_CORNER) : ""}]
if {$corner ni {ss ff}} { fail "SCE_CORNER must be ss or ff" }
set views $build/views
file mkdir $views

read_db $build/6_final.odb
suppress_message STA 1212
suppress_message STA 1111
foreach file [corner_libraries [string toupper $corner]] {
  if {[string match *250407* $file]} continue
  read_liberty $file
}
read_spef $build/6_final.spef

# The model is written without the driving cells of the SDC, because
# write_timing_model would count the clock driver into every arc.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SCE_SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell ""
rename set_driving_cell_from_sdc set_driving_cell

write_timing_model -library_name sce_$corner -cell_name sce $views/sce_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/sce.lef
  write_sdc -no_timestamp $views/sce.sdc
  file copy -force $build/6_final.v $views/sce.v
  file copy -force $build/6_final.spef $views/sce.spef
  file copy -force $build/6_final.gds $views/sce.gds

  # file copy keeps the source's date, which would leave the views older than the GDS for make
  foreach copied {sce.v sce.spef sce.gds} {
    file mtime $views/$copied [clock seconds]
  }
}
