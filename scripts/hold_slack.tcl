# Hold slack at FF in the functional mode at the SI and D pins of the scan
# flops of a routed database (SCE_SLACK_DB) with its parasitics
# (SCE_SLACK_SPEF): a count per slack range for each pin, the ten worst SI
# pins, and the slack of any pins named in SCE_SLACK_PINS.

source flow/setup.tcl
source flow/post_place.tcl

foreach name {SCE_SLACK_DB SCE_SLACK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no file in $name" }
}
load_clocked $::env(SCE_SLACK_DB) $::env(SCE_SLACK_SPEF)
puts [format "hold WNS at FF: %.1f ps" [worst_slack -corner ff -min]]

set edges {0 5 10 15 20 25 30 40 60}
set counts {}
set worst {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI || name == D"] {
  set kind [get_property $pin name]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} { fail "no hold slack at [get_full_name $pin]" }
  set range ">= 60"
  set low "< 0"
  foreach edge $edges {
    if {$slack < $edge} { set range "$low"; break }
    set low "$edge to [lindex $edges [expr {[lsearch $edges $edge] + 1}]]"
  }
  dict incr counts "$kind|$range"
  if {$kind eq "SI"} { lappend worst [list $slack [get_full_name $pin]] }
}
if {![llength $worst]} { fail "no SI pin of a scan flop found" }

set ranges [list "< 0"]
foreach edge [lrange $edges 0 end-1] next [lrange $edges 1 end] { lappend ranges "$edge to $next" }
lappend ranges ">= 60"
puts [format "%-12s %8s %8s" "slack (ps)" SI D]
foreach range $ranges {
  set si [expr {[dict exists $counts "SI|$range"] ? [dict get $counts "SI|$range"] : 0}]
  set d [expr {[dict exists $counts "D|$range"] ? [dict get $counts "D|$range"] : 0}]
  puts [format "%-12s %8d %8d" $range $si $d]
}
puts "worst SI pins:"
foreach item [lrange [lsort -real -index 0 $worst] 0 9] {
  puts [format "  %7.1f  %s" {*}$item]
}
if {[info exists ::env(SCE_SLACK_PINS)]} {
  foreach name $::env(SCE_SLACK_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "no pin $name" }
    puts [format "pin %s: %.1f ps" $name [get_property $pin slack_min]]
  }
}
