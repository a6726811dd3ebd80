# Ports of the hand-off views against each other (openroad -no_init -exit scripts/check_views.tcl)

proc fail {message} {
  puts "CHECK VIEWS FAIL: $message"
  exit 1
}

set views [expr {[info exists ::env(SCE_VIEWS)] ? $::env(SCE_VIEWS) : "build/sce/views"}]
set lef $views/sce.lef
set netlist $views/sce.v
set liberties [list ss $views/sce_ss.lib ff $views/sce_ff.lib]
foreach file [list $lef $netlist {*}[dict values $liberties]] {
  if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

# ports of one view as {name {direction msb lsb}}; a scalar has no indices
proc add_bit {portsName view name direction} {
  upvar $portsName ports
  set direction [string tolower $direction]
  if {$direction eq "bidirect"} { set direction inout }
  if {![regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    if {[dict exists $ports $name]} { fail "$view has port $name twice" }
    dict set ports $name [list $direction {} {}]
    return
  }
  if {![dict exists $ports $base]} {
    dict set ports $base [list $direction $index $index]
    dict set ports $base,bits [list $index]
    return
  }
  lassign [dict get $ports $base] known msb lsb
  if {$msb eq ""} { fail "$view has $base both as a scalar and as a bus" }
  if {$known ne $direction} { fail "$view has bits of $base in both directions ($known, $direction)" }
  if {$index in [dict get $ports $base,bits]} { fail "$view has $name twice" }
  dict lappend ports $base,bits $index
  dict set ports $base [list $direction [expr {max($msb, $index)}] [expr {min($lsb, $index)}]]
}

# Bus bits must fill their range, or a missing bit would pass as a narrower bus.
proc close_ports {portsName view file} {
  upvar $portsName ports
  set result {}
  dict for {name value} $ports {
    if {[string match *,bits $name]} continue
    lassign $value direction msb lsb
    if {$msb ne "" && [llength [dict get $ports $name,bits]] != $msb - $lsb + 1} {
      fail "$view bus $name has [llength [dict get $ports $name,bits]] bits over \[$msb:$lsb\]"
    }
    dict set result $name $value
  }
  if {[dict size $result] == 0} { fail "$view has no signal ports in $file" }
  return $result
}

# platform libraries
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}

# netlist
# The standard cells' timing is not needed for the ports, so their Liberty is not read.
suppress_message ORD 2011
if {[catch {read_verilog $netlist; link_design sce} message]} { fail "$netlist does not link: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$netlist gave no design" }
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  add_bit ports netlist [$bterm getName] [$bterm getIoType]
}
dict set found netlist [close_ports ports netlist $netlist]
puts [format "%-10s %3d ports, %3d bits  %s" netlist [dict size [dict get $found netlist]] [llength [$block getBTerms]] $netlist]

# LEF
# Supply pins are taken from the LEF, and the Liberty views may list them as plain pins.
if {[catch {read_lef $lef} message]} { fail "$lef does not read: $message" }
set master [[ord::get_db] findMaster sce]
if {$master eq "NULL"} { fail "$lef has no macro sce" }
set supplies {}
set ports {}
set bits 0
foreach mterm [$master getMTerms] {
  incr bits
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  add_bit ports lef [$mterm getName] [$mterm getIoType]
}
dict set found lef [close_ports ports lef $lef]
if {[llength $supplies] < 2} { fail "$lef has supply pins {$supplies}, expected a power and a ground pin" }
puts [format "%-10s %3d ports, %3d bits  %s (supplies %s)" lef [dict size [dict get $found lef]] $bits $lef [join $supplies {, }]]

# Liberty, both corners in one session
proc liberty_libraries {} {
  set libraries {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} { lappend libraries [$iterator next] }
  $iterator finish
  return $libraries
}

foreach {corner file} $liberties {
  set view liberty_$corner
  set before [liberty_libraries]
  if {[catch {read_liberty $file} message]} { fail "$file does not read: $message" }
  set library ""
  foreach candidate [liberty_libraries] {
    if {$candidate ni $before} { set library $candidate }
  }
  if {$library eq ""} { fail "$file gave no new library" }
  set cell [$library find_liberty_cell sce]
  if {$cell eq "NULL" || $cell eq ""} { fail "$file has no cell sce" }
  set ports {}
  set bits 0
  set members [$cell liberty_port_iterator]
  while {[$members has_next]} {
    set port [$members next]
    if {[$port is_pwr_gnd] || [$port name] in $supplies} continue
    if {![$port has_members]} {
      incr bits
      add_bit ports $view [$port name] [sta::liberty_port_direction $port]
      continue
    }
    set direction [sta::liberty_port_direction $port]
    set bus_bits [$port member_iterator]
    while {[$bus_bits has_next]} {
      set bit [$bus_bits next]
      incr bits
      if {[sta::liberty_port_direction $bit] ne $direction} {
        fail "$view bus [$port name] is $direction but its bit [$bit name] is [sta::liberty_port_direction $bit]"
      }
      add_bit ports $view [$bit name] $direction
    }
    $bus_bits finish
  }
  $members finish
  dict set found $view [close_ports ports $view $file]
  puts [format "%-10s %3d ports, %3d bits  %s (library %s)" $view [dict size [dict get $found $view]] $bits $file [$library name]]
}

# compare every port across the four views
proc describe {value} {
  lassign $value direction msb lsb
  if {$msb eq ""} { return "$direction scalar" }
  return "$direction \[$msb:$lsb\] ([expr {$msb - $lsb + 1}] bits)"
}

set names {}
dict for {view ports} $found { lappend names {*}[dict keys $ports] }
set problems 0
foreach name [lsort -unique $names] {
  set seen {}
  foreach view [dict keys $found] {
    if {![dict exists $found $view $name]} {
      puts "  $name missing from $view"
      incr problems
      continue
    }
    dict lappend seen [describe [dict get $found $view $name]] $view
  }
  if {[dict size $seen] > 1} {
    puts "  $name differs: [join [lmap {text where} $seen {string cat "$text in [join $where {, }]"}] {; }]"
    incr problems
  }
}

set count [llength [lsort -unique $names]]
if {$problems} { fail "$problems mismatch[expr {$problems > 1 ? "es" : ""}] among $count ports" }
puts "CHECK VIEWS PASS: $count ports agree in direction and width in the LEF, the netlist and the SS and FF Liberty"
