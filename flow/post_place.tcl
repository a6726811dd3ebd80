# Loading and reports shared by the stages after the clock tree

# The SDC counts port delays from the register nearest the mean clock
# arrival, which it picks when it is read. Parasitics are therefore in place
# before the SDC: a placement estimate, the global route, or a SPEF file.
proc load_clocked {odb parasitics} {
  read_db $odb
  read_corner_libraries
  apply_dont_use
  set_parasitic_layers
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
      foreach corner {ss ff} { read_spef -corner $corner $parasitics }
    }
  }
  set ::clock_tree_built 1
  read_constraints $::env(SCE_SDC)
  set_propagated_clock [all_clocks]
}

# Setup and hold per corner
proc report_corners {stage} {
  set file $::reports/${stage}_corners.txt
  set summary [open $file w]
  foreach corner {ss ff} {
    puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  close $summary
  puts "$stage:"
  puts [string trim [read [set channel [open $file]]][close $channel]]
}

# Skew and latency of every clock at each corner
proc report_clocks {stage} {
  set file $::reports/${stage}_clocks.txt
  sta::redirect_file_begin $file
  foreach corner {ss ff} {
    puts "corner $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
  }
  sta::redirect_file_end
}
