# Hand-off views of the routed block, one corner per session (SCE_CORNER=ss or ff)

source flow/setup.tcl

set corner [expr {[info exists ::env(SCE_CORNER)] ? $::env(SCE_CORNER) : ""}]
if {$corner ni {ss ff}} { fail "SCE_CORNER must be ss or ff" }

# fixed date, SOURCE_DATE_EPOCH or the Unix epoch
set epoch [expr {[info exists ::env(SOURCE_DATE_EPOCH)] ? $::env(SOURCE_DATE_EPOCH) : 0}]
if {![regexp {^[0-9]+$} $epoch]} { fail "SOURCE_DATE_EPOCH is '$epoch', not a count of seconds" }
set date [clock format $epoch -format {%H:%M:%S %A %B %d, %Y} -gmt 1 -locale C]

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
  file copy -force $build/6_final.gds $views/sce.gds

  # The SPEF header's *DATE line gets the fixed date, as the GDS does, so
  # that a rebuild can be compared with a release by checksum. The rest of
  # the file is copied byte for byte.
  set source [open $build/6_final.spef rb]
  set partial [open $views/sce.spef.partial wb]
  set dated 0
  while {!$dated && [gets $source line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} break
    if {[string match {\*DATE *} $line]} {
      set line "*DATE \"$date\""
      set dated 1
    }
    puts $partial $line
  }
  if {!$dated} {
    close $source
    close $partial
    file delete $views/sce.spef.partial
    fail "$build/6_final.spef has no *DATE line in its header"
  }
  chan copy $source $partial
  close $source
  close $partial
  file rename -force $views/sce.spef.partial $views/sce.spef

  # file copy keeps the source's date, which would leave the views older than the GDS for make
  foreach copied {sce.v sce.gds} {
    file mtime $views/$copied [clock seconds]
  }
}
