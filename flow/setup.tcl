# Libraries, corners and checkpoints shared by every OpenROAD stage

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SCE_BUILD)
set reports $build/reports
file mkdir $reports

set vt_flavours {L SL R}
set macro_masters {fakeram_256x64 fakeram_256x128}

proc corner_libraries {corner} {
  global platform vt_flavours macro_masters
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

# The kit's two SIMPLE RVT views at FF carry one library name, so only the
# older one is read. The RVT views lack a few XOR arcs (STA-1111) and have
# timing groups on outputs (STA-1212); only the clock gate is used in RVT.
proc read_corner_libraries {} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners ss ff
  foreach corner {ss ff} kit {SS FF} {
    foreach file [corner_libraries $kit] {
      if {[string match *250407* $file]} continue
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical_libraries {} {
  global platform vt_flavours macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Cells kept out of synthesis and repair. RVT stays for the clock gates
# that the RTL instantiates, and the x1p/xp cells crowd M1 pin access.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *ASYNC* *_ASAP7_75t_R}

proc apply_dont_use {} {
  global dont_use_patterns
  foreach pattern $dont_use_patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} { set_dont_use $cells }
  }
}

# Clock wires are estimated as M5, where the tree runs, instead of the
# platform's average of 51 ohm/um.
proc set_parasitic_layers {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Every warning about an SDC object that matched nothing stops the stage.
proc read_constraints {sdc} {
  set log [file join $::reports sdc_[file rootname [file tail $sdc]].log]
  sta::redirect_file_begin $log
  set failed [catch {read_sdc $sdc} message]
  sta::redirect_file_end
  set text [read [set channel [open $log]]][close $channel]
  if {$failed} {
    puts $text
    fail "SDC $sdc failed: $message"
  }
  foreach line [split $text \n] {
    if {[string match "*not found*" $line]} {
      puts $text
      fail "SDC $sdc names an object that matches nothing: $line"
    }
  }
}

proc load_checkpoint {odb} {
  read_db $odb
  read_corner_libraries
  apply_dont_use
  set_parasitic_layers
  read_constraints $::env(SCE_SDC)
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb
}

# Every supply pin must sit on a supply net.
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend floating [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  if {[llength $floating]} { fail "[llength $floating] supply pins unconnected, first [lrange $floating 0 4]" }
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Unconstrained endpoints, unclocked registers and the like stop the flow.
proc check_constraints {} {
  set log [file join $::reports check_setup.txt]
  sta::redirect_file_begin $log
  check_setup -verbose
  sta::redirect_file_end
  set text [string trim [read [set channel [open $log]]][close $channel]]
  if {$text ne ""} {
    puts $text
    fail "check_setup reports problems (see $log)"
  }
}

# Short timing and size summary of a stage, with its worst paths
proc report_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {$area / $dbu / $dbu}]
  set summary [open $::reports/${stage}_summary.txt w]
  puts $summary [format "stage %s" $stage]
  puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  close $summary
  puts [read [set channel [open $::reports/${stage}_summary.txt]]][close $channel]

  set paths $::reports/${stage}_paths.txt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {fanout slew} -digits 1 >> $paths
}
