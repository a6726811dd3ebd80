# Static IR drop of the placed grid, fed where the assumed chip M8 straps
# cross our M7 straps. This sizes the grid; sign-off judges the final drop.

source flow/setup.tcl
source flow/pdn_settings.tcl

load_checkpoint $build/4_place.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.63

# Logic switches at a tenth of the clock rate with no workload to read yet;
# the macros take the specification's power.
set_power_activity -global -activity 0.1
report_power -scene ss > $reports/ir_power.txt
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists {fakeram_256x64 0.004 fakeram_256x128 0.006} $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get {fakeram_256x64 0.004 fakeram_256x128 0.006} $master] -corner ss
  }
}

# sources at the crossings, VDD M8 straps at m8_offset and VSS ones half a
# pitch above
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set result [open $reports/ir_estimate.txt w]
foreach net {VDD VSS} first [list $m8_offset [expr {$m8_offset + $m8_pitch / 2}]] volts [list $supply 0] {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner ss
  set sources $reports/ir_sources_$net.txt
  set channel [open $sources w]
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y $first} {$y < $die_top} {set y [expr {$y + $m8_pitch}]} {
        if {$y * $dbu < [$wire yMin] || $y * $dbu > [$wire yMax]} continue
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $m7_width $volts]
        incr count
      }
    }
  }
  close $channel
  sta::redirect_file_begin $reports/ir_$net.log
  analyze_power_grid -net $net -corner ss -vsrc $sources
  sta::redirect_file_end
  set text [read [set channel [open $reports/ir_$net.log]]][close $channel]
  regexp {Worstcase IR drop: (\S+) V} $text -> drop
  puts $result [format "%s %d sources, worst drop %.2f mV, %.2f%% of %.2f V" $net $count [expr {$drop * 1000}] [expr {100 * $drop / $supply}] $supply]
}
close $result
puts [read [set channel [open $reports/ir_estimate.txt]]][close $channel]
