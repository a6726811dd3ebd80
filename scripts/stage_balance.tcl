# Stage balance and latency from the last pick to the spike word at SS (openroad -no_init -db DATABASE -exit scripts/stage_balance.tcl)

# Each stage with the registers its paths start from and end at, as
# expressions on register names. Clones keep their original's name as a prefix.
set stages {
  P  {{u_lane\.field\[}}
     {{u_lane\.partial\[}}
  A  {{u_lane\.partial\[}}
     {{u_lane\.sum\[}}
  M1 {{u_lane\.sum\[} {g_neuron\[\d+\]\.(leaked|zero)\y}}
     {{g_neuron\[\d+\]\.saturated\[}}
  M2 {{g_neuron\[\d+\]\.saturated\[}}
     {{^spk_data\[} {u_spike_out\.entry\[}}
}
set pick_pattern {^g_lane\[\d+\]\.u_lane\.field\[}
set port_pattern {spk_data[*]}
set balance_ps 178.0
set latency_limit 8

# slow corner libraries and the functional constraints
# The shared setup keeps its reports under SCE_BUILD, so they go to our own folder.
set ::env(SCE_BUILD) build/scripts/stage_balance
source flow/setup.tcl

proc fail {message} {
  puts "STAGE BALANCE FAIL: $message"
  exit 1
}

if {[catch {ord::get_db_block} block] || $block eq "NULL"} { fail "no database loaded (openroad -db)" }

suppress_message STA 1212
suppress_message STA 1111
foreach file [corner_libraries SS] { read_liberty $file }
set_parasitic_layers

# Before the tree is built the clk port's net reaches registers directly,
# and the SDC keeps the clocks ideal.
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
}
set ::clock_tree_built [expr {$direct == 0}]
read_constraints constraints/func.sdc

# routed wires are extracted, placed ones estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  # The timer takes extracted parasitics only through SPEF: without the
  # round trip it timed every wire as free, and read M1 of run 13 at 618 ps
  # where the extracted wires give 882 ps.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(SCE_BUILD) stage_balance.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set registers {}
foreach cell [all_registers -cells] {
  lappend registers [string map {\\ ""} [get_full_name $cell]] $cell
}

proc matching {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [dict values [dict filter $::registers script {name cell} {regexp $pattern $name}]]
    if {![llength $found]} { fail "pattern $pattern matches no register" }
    lappend cells {*}$found
  }
  return $cells
}

# Each stage's delay counts the paths from the stage before. The worst
# path from anywhere into the same registers is listed beside it.
set period [get_property [get_clocks clk] period]
set rows {}
# A path object lasts only until the next search.
foreach {stage from to} $stages {
  set path [find_timing_paths -from [matching $from] -to [matching $to] -path_delay max]
  if {![llength $path]} { fail "no path from $from to $to in stage $stage" }
  set row [list $stage [expr {$period - [get_property $path slack]}]]
  set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set any [find_timing_paths -to [matching $to] -path_delay max]
  lappend rows [list {*}$row [expr {$period - [get_property $any slack]}] {*}$ends]
}

# Latency counts the registers that a word passes after the tap fields, one
# per clock edge from the last pick. Each port bit takes its shortest depth
# from any field, because with spk_ready high the word goes past the FIFO
# entries into the head, and the entries and feedback loops only add
# registers. The deepest bit sets the figure, so a register added on any bit
# raises it.
set register_names {}
foreach cell [dict values $registers] {
  dict set register_names [[sta::sta_to_db_inst $cell] getName] 1
}

# Scan inputs only shift, so they are no data path.
set data_nets {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] in {SI SE}} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] ne "NULL"} { dict lappend data_nets [[$iterm getInst] getName] [$iterm getNet] }
}

# registers that reach the nets through combinational cells
proc fanin_registers {nets} {
  upvar #0 crossed crossed
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set name [[$iterm getInst] getName]
      if {[dict exists $::register_names $name]} {
        lappend found $name
        continue
      }
      if {[dict exists $crossed $name]} continue
      dict set crossed $name 1
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return [lsort -unique $found]
}

set ports [get_ports -quiet $port_pattern]
if {![llength $ports]} { fail "no port matches $port_pattern" }
set latency -1
foreach port $ports {
  set bit [get_full_name $port]
  set net [[sta::sta_to_db_port $port] getNet]
  if {$net eq "NULL"} { fail "port $bit has no net" }

  # Walk back one register stage at a time, and remember which register each
  # was reached from to print the path.
  set crossed {}
  set next {}
  set frontier [dict create $bit [list $net]]
  set depth -1
  set pick ""
  while {$pick eq ""} {
    if {![dict size $frontier] || [incr depth] > 64} { fail "no tap field register reaches the port $bit" }
    set reached {}
    dict for {name nets} $frontier {
      foreach register [fanin_registers $nets] {
        if {[dict exists $next $register]} continue
        dict set next $register $name
        if {$pick eq "" && [regexp $pick_pattern [string map {\\ ""} $register]]} { set pick $register }
        if {[dict exists $data_nets $register]} { dict set reached $register [dict get $data_nets $register] }
      }
    }
    set frontier $reached
  }

  if {$depth > $latency} {
    set latency $depth
    set path [list $pick]
    while {[dict exists $next [lindex $path end]]} { lappend path [dict get $next [lindex $path end]] }
  }
}

puts [format "%-5s %9s %9s  %s" stage delay_ps any_ps "worst path from the stage before"]
foreach row $rows {
  puts [format "%-5s %9.1f %9.1f  %s -> %s" {*}$row]
}
set delays [lmap row $rows {lindex $row 1}]
set slowest [tcl::mathfunc::max {*}$delays]
puts [format "slowest %.1f ps, period %.1f ps, latency %d cycles from the last pick to %s" $slowest $period $latency $port_pattern]
puts "latency path: [join [string map {\\ ""} $path] { -> }]"

if {$latency > $latency_limit} { fail "latency $latency cycles is over $latency_limit" }
set short [lmap row $rows {expr {[lindex $row 1] < $slowest - $balance_ps ? [lindex $row 0] : [continue]}}]
if {[llength $short]} { fail "stages [join $short {, }] more than $balance_ps ps shorter than the slowest" }
puts [format "STAGE BALANCE PASS: stages within %.1f ps of each other, latency %d cycles" \
  [expr {$slowest - [tcl::mathfunc::min {*}$delays]}] $latency]
