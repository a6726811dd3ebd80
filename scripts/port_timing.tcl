# Mean clock arrival and flat port slack from the hand-off views (openroad -no_init -exit scripts/port_timing.tcl)

source flow/setup.tcl

set views [expr {[info exists ::env(SCE_VIEWS)] ? $::env(SCE_VIEWS) : "$build/views"}]
set output [expr {[info exists ::env(SCE_PORT_TIMING)] ? $::env(SCE_PORT_TIMING) : "$reports/port_timing.txt"}]
foreach file [list $views/sce.v $views/sce.spef $views/sce.sdc] {
  if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

read_physical_libraries
read_corner_libraries
read_verilog $views/sce.v
link_design sce
foreach corner {ss ff} {
  read_spef -corner $corner $views/sce.spef
}

# The views' SDC has no driving cell, like the Liberty models, so the
# arrivals count from an ideal edge at the clock pin, as their arcs do.
read_sdc $views/sce.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set channel [open $output w]
foreach corner {ss ff} {
  foreach clock {clk ring_clk} {
    set arrival [mean_clock_arrival $clock $corner]
    if {$arrival <= 0} { fail "no propagated arrival of $clock at $corner" }
    puts $channel [format "arrival %s %s %.1f" $corner $clock $arrival]
    puts [format "mean arrival of %s at %s: %.1f ps" $clock $corner $arrival]
  }
}

# worst slack through each port bit, with the SDC's budgets
set paths 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach corner {ss ff} {
    foreach delay {max min} {
      set found [find_timing_paths $side $port -path_delay $delay -corner $corner]
      if {![llength $found]} continue
      puts $channel [format "slack %s %s %s %.1f" $corner $delay $name [get_property [lindex $found 0] slack]]
      incr paths
    }
  }
}
close $channel
if {$paths == 0} { fail "no timed path through any port" }
puts "$paths port slacks written to $output"
