# Census of the hold buffers of a routed database (SCE_CENSUS_DB): the stage
# that inserted each one, the endpoint it pads, and how the clocks of the
# launching and capturing registers relate in the tree. Structure only, no
# timing. Earlier checkpoints of the same build name the stages.

source flow/setup.tcl
source flow/registers.tcl

set database [expr {[info exists ::env(SCE_CENSUS_DB)] ? $::env(SCE_CENSUS_DB) : ""}]
if {![file exists $database]} { fail "no database '$database' in SCE_CENSUS_DB" }
set folder [file dirname $database]

# Hold buffers: the names that repair_timing -hold gives, on buffers and delay cells
proc is_hold {inst} {
  expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc hold_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[is_hold $inst]} { dict set names [$inst getName] 1 }
  }
  return $names
}

# Stage of each hold buffer, from the checkpoints that came before
set stages {5_4_cts_repair 6_1_grt 6_1_shift_hold 6_3_eco}
set seen {}
foreach stage $stages {
  set file $folder/$stage.odb
  if {![file exists $file]} { fail "no checkpoint $file" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  dict set seen $stage [hold_names [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
}

read_db $database
set block [ord::get_db_block]

proc stage_of {name} {
  foreach stage $::stages {
    if {[dict exists [dict get $::seen $stage] $name]} { return $stage }
  }
  return later
}

# Clock tree above a register: nets from the port down, the gate passed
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

# Walk from each hold buffer down through hold buffers to the pins it pads,
# and back up through hold buffers to the driver of the padded net.
proc origin {inst} {
  while {[is_hold $inst]} {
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
    if {[is_hold $load]} {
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

set total 0
set by_stage {}
set by_kind {}
set by_relation {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set stage [stage_of [$inst getName]]
  set pins [endpoints $inst]
  if {[llength $pins] == 0} { fail "hold buffer [$inst getName] reaches no pin" }
  set kinds [lsort -unique [lmap pin $pins {pin_kind $pin}]]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "several kinds"}]
  dict incr by_stage $stage
  dict incr by_kind "$stage|$kind"
  if {$kind in {SI D}} {
    set from [origin $inst]
    if {$from eq ""} { fail "no driver above hold buffer [$inst getName]" }
    set relations [lsort -unique [lmap pin $pins {relation $from [$pin getInst]}]]
    set key [expr {[llength $relations] == 1 ? [lindex $relations 0] : "several relations"}]
    dict incr by_relation "$kind|$key"
  }
}
if {$total == 0} { fail "no hold buffer in $database" }

puts "hold buffers: $total in $database"
puts [format "%-16s %8s" stage buffers]
foreach stage [concat $stages later] {
  if {[dict exists $by_stage $stage]} { puts [format "%-16s %8d" $stage [dict get $by_stage $stage]] }
}
puts ""
puts [format "%-16s %-16s %8s" stage endpoint buffers]
foreach key [lsort [dict keys $by_kind]] {
  lassign [split $key |] stage kind
  puts [format "%-16s %-16s %8d" $stage $kind [dict get $by_kind $key]]
}
puts ""
puts [format "%-4s %-40s %8s" pin "launch and capture clocks" buffers]
foreach key [lsort [dict keys $by_relation]] {
  lassign [split $key |] kind relation
  puts [format "%-4s %-40s %8d" $kind $relation [dict get $by_relation $key]]
}
