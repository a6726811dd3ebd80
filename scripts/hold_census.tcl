# Census of the cells inserted for hold in a routed database (SCE_CENSUS_DB),
# by stage and kind, with the endpoints they pad and the clocks of those
# paths. The checkpoints of the same build name the stages, so the database
# must be the ECO's or a later one.

source flow/setup.tcl
source flow/registers.tcl

# Kind of a cell, or "" for a cell that is not inserted for hold
# The resizer names every hold cell hold<N>, on a buffer or, where the kit's
# delay cells are allowed, on an HB cell. The ECO's own delay cells are
# eco_delay<N>. The lockup latch of chain 0 counts as well, since it is
# there only to hold the shift from ring_clk to clk against their skew.
# The SRAM clock taps are reported in a row of their own but not counted:
# each macro needs a buffer at its 25 fF clock pin whatever its hold, and
# it is the feed point above the leaf, not the cell, that covers the
# macro's 50 ps hold time.
set counted_kinds {hold_buffer hold_delay_cell eco_delay_cell scan_lockup_latch}
set reported_kinds {sram_clock_tap}

proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold\d+$} $name]} {
    if {[string match BUF* $master]} { return hold_buffer }
    if {[string match HB* $master]} { return hold_delay_cell }
  } elseif {[regexp {^eco_delay\d+$} $name]} {
    if {[string match HB* $master]} { return eco_delay_cell }
  } elseif {[regexp {^scan_lockup\d+$} $name]} {
    if {[string match DLL* $master]} { return scan_lockup_latch }
  } elseif {[regexp {^macro_clock_buffer\d+$} $name]} {
    if {[string match BUF* $master]} { return sram_clock_tap }
  } else {
    return ""
  }
  error "$name is a $master, not a master of its kind"
}

proc is_delay {inst} {
  expr {[cell_kind $inst] in {hold_buffer hold_delay_cell eco_delay_cell}}
}

# Names of the cells of every kind in a block
proc kind_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne ""} { dict set names [$inst getName] 1 }
  }
  return $names
}

# The stage of a cell is the first checkpoint of the unbroken run that ends
# at the last checkpoint, so a name that a later stage took again after its
# first cell was removed goes to that later stage.
proc stage_of {name seen stages} {
  set found ""
  foreach stage [lreverse $stages] {
    if {![dict exists [dict get $seen $stage] $name]} break
    set found $stage
  }
  if {$found eq ""} { error "$name is in no checkpoint up to [lindex $stages end]" }
  return $found
}

# Cells and area of a block by stage and kind, beside its standard cells
# (macros, taps and fillers aside, as in the stage summaries)
proc count_kinds {block seen stages} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $size}]
    set kind [cell_kind $inst]
    if {$kind eq ""} continue
    set key "[stage_of [$inst getName] $seen $stages]|$kind"
    lassign [expr {[dict exists $counts $key] ? [dict get $counts $key] : {0 0.0}}] number sum
    dict set counts $key [list [incr number] [expr {$sum + $size}]]
  }
  dict create cells $cells area $area counts $counts
}

# The test sources the procs above and stops here.
if {[info exists hold_census_procs]} return

set database [expr {[info exists ::env(SCE_CENSUS_DB)] ? $::env(SCE_CENSUS_DB) : ""}]
if {![file exists $database]} { fail "no database '$database' in SCE_CENSUS_DB" }
set folder [file dirname $database]

# kinds in each checkpoint before the database
set stages {5_1_stitch 5_2_cts 5_4_cts_repair 6_1_grt 6_1_shift_hold 6_3_eco}
set seen {}
foreach stage $stages {
  set file $folder/$stage.odb
  if {![file exists $file]} { fail "no checkpoint $file" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[catch {dict set seen $stage [kind_names [[$db getChip] getBlock]]} message]} { fail "$stage: $message" }
  odb::dbDatabase_destroy $db
}

read_db $database
set block [ord::get_db_block]
if {[catch {count_kinds $block $seen $stages} census]} { fail $census }
set cells [dict get $census cells]
set area [dict get $census area]
set counts [dict get $census counts]

proc census_row {label number sum} {
  format "%-32s %7d %10.1f %8.2f %8.2f" $label $number $sum \
    [expr {100.0 * $number / $::cells}] [expr {100.0 * $sum / $::area}]
}

proc kind_total {kind} {
  set number 0
  set sum 0.0
  dict for {key entry} $::counts {
    if {[lindex [split $key |] 1] ne $kind} continue
    incr number [lindex $entry 0]
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  list $number $sum
}

set hold_cells 0
set hold_area 0.0
foreach kind $counted_kinds {
  lassign [kind_total $kind] number sum
  incr hold_cells $number
  set hold_area [expr {$hold_area + $sum}]
}
if {$hold_cells == 0} { fail "no hold cell in $database" }

puts "hold cells: $hold_cells, [format %.1f $hold_area] um2 in $database"
puts "standard cells: $cells, [format %.1f $area] um2"
puts ""
puts [format "%-32s %7s %10s %8s %8s" "stage and kind" cells um2 "% cells" "% area"]
foreach stage $stages {
  foreach kind [concat $counted_kinds $reported_kinds] {
    if {[dict exists $counts "$stage|$kind"]} { puts [census_row "$stage $kind" {*}[dict get $counts "$stage|$kind"]] }
  }
}
puts ""
foreach kind [concat $counted_kinds $reported_kinds] {
  puts [census_row "all $kind" {*}[kind_total $kind]]
}
puts [census_row "counted hold cells" $hold_cells $hold_area]
puts ""

# Walk from each hold buffer or delay cell down through such cells to the
# pins it pads, and back up through them to the driver of the padded net.
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  set leaf $net
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set above [$driver getInst]
    if {[string match ICG* [[$above getMaster] getName]]} {
      if {$gate eq ""} { set gate [$above getName] }
      set net [[$above findITerm CLK] getNet]
    } else {
      set input [$above findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set root [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
  list $root $gate [$leaf getName]
}

# Relation between the clocks of the launching and capturing registers
proc relation {from to} {
  if {![is_register $from]} { return "from [[$from getMaster] getName]" }
  lassign [clock_path $from] from_root from_gate from_leaf
  lassign [clock_path $to] to_root to_gate to_leaf
  if {$from_root ne $to_root} { return "$from_root to $to_root" }
  if {$from_leaf eq $to_leaf} { return "$to_root, same leaf" }
  if {$from_gate eq "" && $to_gate eq ""} { return "$to_root, free to free, other leaf" }
  if {$from_gate eq $to_gate} { return "$to_root, same gate, other leaf" }
  if {$from_gate eq ""} { return "$to_root, free to gated" }
  if {$to_gate eq ""} { return "$to_root, gated to free" }
  return "$to_root, gated to other gate"
}

proc origin {inst} {
  while {[is_delay $inst]} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
  }
  return $inst
}

proc endpoints {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_delay $load]} {
      lappend pins {*}[endpoints $load]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[is_register $inst]} { return [expr {$pin eq "SI" ? "SI" : ($pin eq "D" ? "D" : "register $pin")}] }
  if {[[$inst getMaster] isBlock]} { return "macro input" }
  return "logic input"
}

set by_endpoint {}
set by_relation {}
foreach inst [$block getInsts] {
  if {![is_delay $inst]} continue
  set stage [stage_of [$inst getName] $seen $stages]
  set pins [endpoints $inst]
  if {[llength $pins] == 0} { fail "[$inst getName] reaches no pin" }
  set kinds [lsort -unique [lmap pin $pins {pin_kind $pin}]]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "several kinds"}]
  dict incr by_endpoint "$stage|$kind"
  if {$kind in {SI D}} {
    set from [origin $inst]
    if {$from eq ""} { fail "no driver above [$inst getName]" }
    set relations [lsort -unique [lmap pin $pins {relation $from [$pin getInst]}]]
    set key [expr {[llength $relations] == 1 ? [lindex $relations 0] : "several relations"}]
    dict incr by_relation "$kind|$key"
  }
}

puts "buffers and delay cells by the pins they pad"
puts [format "%-16s %-16s %8s" stage endpoint cells]
foreach key [lsort [dict keys $by_endpoint]] {
  lassign [split $key |] stage kind
  puts [format "%-16s %-16s %8d" $stage $kind [dict get $by_endpoint $key]]
}
puts ""
puts [format "%-4s %-40s %8s" pin "launch and capture clocks" cells]
foreach key [lsort [dict keys $by_relation]] {
  lassign [split $key |] kind relation
  puts [format "%-4s %-40s %8d" $kind $relation [dict get $by_relation $key]]
}
