# Synthesis of sce to ASAP7 cells at the slow corner

yosys -import
package require json

source flow/synth_settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SCE_BUILD)
set reports $build/reports
file mkdir $reports

set design [json::json2dict [read [set channel [open design.json]]][close $channel]]

# libraries
set liberty_files {}
foreach vt {L SL R} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]] 0]
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro [dict get $design macros] {
  lappend liberty_files $platform/lib/NLDM/$macro.lib
}
foreach file $liberty_files {
  read_liberty -lib -overwrite $file
}

# design
read_slang -D SYNTHESIS --ignore-assertions --top [dict get $design top] {*}[dict get $design files]
hierarchy -check -top [dict get $design top]

# generic synthesis, with Kogge-Stone carry look-ahead for the adders
set lookahead $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top sce -flatten -extra-map $lookahead -run :fine
synth -top sce -flatten -extra-map $lookahead -run fine:check -noabc
chformal -remove
delete {t:$print}
opt -purge

# Registers take the names of the wires they drive before the flops are
# mapped, because a mapped flop drives its inverted output.
yosys rename -wire {t:$_*FF*}

# flops
set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${map_flavour}VT_SS_nldm_220123.lib
set flop_args {}
foreach pattern $flop_dont_use { lappend flop_args -dont_use $pattern }
dfflibmap -liberty $sequential {*}$flop_args
opt

# logic
setundef -zero
set map_args {}
foreach file $liberty_files {
  if {[string match *_${map_flavour}VT_* $file]} { lappend map_args -liberty $file }
}
foreach pattern $map_dont_use { lappend map_args -dont_use $pattern }
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
abc -script $abc_script {*}$map_args -constr $constraints

# clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# checks and counts
set stat_args {}
foreach file $liberty_files { lappend stat_args -liberty $file }
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_args

set flops [llength [split [string trim [tee -q -s result.string select -list t:$flop_cell]] \n]]
set other_flops [tee -q -s result.string select -list t:DFF* t:$flop_cell %d]
if {[string trim $other_flops] ne ""} { error "flops other than $flop_cell: $other_flops" }
set buffers [llength [split [string trim [tee -q -s result.string select -list t:BUF* t:HB*]] \n]]
set everything [llength [split [string trim [tee -q -s result.string select -list t:*]] \n]]
set channel [open $reports/synth_cells.txt w]
puts $channel "synth_cells $everything"
puts $channel "flops $flops"
puts $channel "buffers $buffers"
puts $channel "logic_cells_without_buffers [expr {$everything - $buffers}]"
close $channel
puts [read [set channel [open $reports/synth_cells.txt]]][close $channel]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
