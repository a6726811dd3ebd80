# Clock tree, then setup and hold repair with propagated clocks

source flow/setup.tcl
source flow/cts_settings.tcl
source flow/registers.tcl
source flow/post_place.tcl

load_checkpoint $build/5_1_stitch.odb
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked far
# from their port registers. They are hung on the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne [[$block findBTerm clk] getNet]} { fail "[$inst getName] is not clocked by the clk port" }
  $pin disconnect
  lappend macros $inst
}

clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# The leaf net of the free-running tree that clocks a register: its own
# clock net, or the net into its clock gate.
proc free_running_leaf {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  set net $leaf
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [[$inst findITerm CLK] getNet] }
    set net [[$inst findITerm A] getNet]
  }
  return $leaf
}

# Registers in the fan-in of a macro's inputs
proc input_registers {macro} {
  set cell [get_cells [$macro getName]]
  set pins [get_pins -of_objects $cell -filter "direction == input"]
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -only_cells -flat] {
    set inst [sta::sta_to_db_inst $start]
    if {[is_register $inst]} { lappend found $inst }
  }
  return $found
}

# SRAM clocks on the register tree
# Each macro gets a buffer of its own at its clock pin, because the 25 fF
# pin would slow a shared leaf by some 200 ps. The buffer is fed from the
# tree some levels above the leaf that clocks most of the macro's input
# registers, so the macro is clocked a little ahead of them. That covers
# much of its 50 ps hold time.
set macro_report [open $reports/5_2_cts_macro_clocks.txt w]
set index 0
foreach macro $macros {
  set votes {}
  foreach flop [input_registers $macro] {
    dict incr votes [[free_running_leaf $flop] getName]
  }
  if {![dict size $votes]} { fail "no register drives [$macro getName]" }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
  set leaf [$block findNet [lindex $ranked 0]]
  set feed $leaf
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clock_buffer$index"]
  set net [odb::dbNet_create $block "macro_clock$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  set pin [[$macro findITerm clk] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts $macro_report "[$macro getName] on [$feed getName] through [$buffer getName], $level levels above [$leaf getName] ([lindex $ranked 1] of [tcl::mathop::+ {*}[dict values $votes]] input registers)"
  incr index
}
close $macro_report
global_connect
detailed_placement

# constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SCE_SDC)
set_propagated_clock [all_clocks]
report_corners 5_2_cts_before_repair

# repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $reports/5_2_cts_tree.txt
report_clocks 5_2_cts
report_corners 5_2_cts
report_stage 5_2_cts
save_checkpoint 5_2_cts
