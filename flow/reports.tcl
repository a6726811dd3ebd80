# Timing and clock reports of the stages after placement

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
