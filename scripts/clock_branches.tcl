# Register clock arrival at SS per branch of each tree and per leaf net, on a clocked database (SCE_BRANCH_DB)

source flow/setup.tcl
source flow/registers.tcl
source flow/post_place.tcl

set database [expr {[info exists ::env(SCE_BRANCH_DB)] ? $::env(SCE_BRANCH_DB) : ""}]
if {![file exists $database]} { fail "no database '$database' in SCE_BRANCH_DB" }
set parasitics [expr {[info exists ::env(SCE_BRANCH_SPEF)] ? $::env(SCE_BRANCH_SPEF) : "placement"}]
if {$parasitics ne "placement" && ![file exists $parasitics]} { fail "no parasitics '$parasitics' in SCE_BRANCH_SPEF" }
load_clocked $database $parasitics
set block [ord::get_db_block]
worst_slack -max

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex path_iterator rise max]
  set latest ""
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {^\d+ ss \^max \S+ \^ \(clock prop} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  $iterator finish
  if {$latest eq ""} { fail "no propagated clock arrival at [get_full_name $pin]" }
  return $latest
}

# Nets from the clock port down to a register, through repeaters and clock gates
proc tree_path {net} {
  set path [list $net]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    set path [linsert $path 0 $net]
  }
  return $path
}

# The clock gate above a clock net, or "free-running"
proc gate_of {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return free-running
}

set paths {}
set groups {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set iterm [$inst findITerm CLK]
  set path [tree_path [$iterm getNet]]
  set root [[lindex [[lindex $path 0] getBTerms] 0] getName]
  set arrival [clock_arrival [sta::find_pin "[$inst getName]/CLK"]]
  dict lappend paths $root [list $path $arrival]
  dict lappend groups [list $root [gate_of [$iterm getNet]]] $arrival
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set root [[lindex [[lindex [tree_path [$iterm getNet]] 0] getBTerms] 0] getName]
  dict lappend groups [list $root "macro [$inst getName]"] [clock_arrival [sta::find_pin "[$inst getName]/clk"]]
}

proc spread {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# A branch is the net below the first level of the tree that splits the
# registers of its clock four ways or more.
dict for {root items} $paths {
  set depth 0
  while 1 {
    set nets {}
    foreach item $items {
      dict set nets [lindex [lindex $item 0] [expr {min($depth, [llength [lindex $item 0]] - 1)}]] 1
    }
    if {[dict size $nets] >= 4} break
    incr depth
  }
  set branches {}
  set leaves {}
  foreach item $items {
    lassign $item path arrival
    dict lappend branches [[lindex $path [expr {min($depth, [llength $path] - 1)}]] getName] $arrival
    dict lappend leaves [[lindex $path end] getName] $arrival
  }
  puts [format "%s: %d registers, branches at depth %d" $root [llength $items] $depth]
  puts [format "  %-34s %9s %8s %8s %8s %8s" branch registers min mean max spread]
  dict for {branch values} $branches {
    lassign [spread $values] count low mean high
    puts [format "  %-34s %9d %8.1f %8.1f %8.1f %8.1f" $branch $count $low $mean $high [expr {$high - $low}]]
  }
  lassign [spread [lmap item $items {lindex $item 1}]] count low mean high
  puts [format "  %-34s %9d %8.1f %8.1f %8.1f %8.1f" all $count $low $mean $high [expr {$high - $low}]]
  set inside {}
  set means {}
  dict for {leaf values} $leaves {
    lassign [spread $values] count low mean high
    lappend inside [expr {$high - $low}]
    lappend means $mean
  }
  lassign [spread $inside] count low mean high
  puts [format "  %d leaf nets, spread inside a leaf %.1f mean, %.1f worst, leaf means %.1f to %.1f ps" \
    $count $mean $high [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Arrival per clock gate, free-running registers and macros
foreach root [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  set registers {}
  dict for {key values} $groups {
    lassign $key group_root group
    if {$group_root eq $root && ![string match "macro *" $group]} { lappend registers {*}$values }
  }
  lassign [spread $registers] count low mean high
  puts [format "%s: register arrival %.1f to %.1f ps, mean %.1f, skew %.1f ps over %d registers" $root $low $high $mean [expr {$high - $low}] $count]
  puts [format "  %-50s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  foreach key [lsort -index 1 [dict keys $groups]] {
    lassign $key group_root group
    if {$group_root ne $root} continue
    lassign [spread [dict get $groups $key]] count low mean high
    puts [format "  %-50s %6d %8.1f %8.1f %8.1f %8.1f" [string map {\\ ""} $group] $count $low $mean $high [expr {$high - $low}]]
  }
}
