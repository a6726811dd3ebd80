# Register loads through buffers and inverters

proc is_register {inst} {
  string match {SDFH*} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# Loads of a net through buffers and inverters, each as {iterm inverted},
# and the repeaters passed on the way. A net that reaches an output port
# gives "port" instead.
proc leaf_loads {net {inverted 0}} {
  set loads {}
  set repeaters {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return port }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set below [leaf_loads [$output getNet] [expr {[is_inverter $inst] ? !$inverted : $inverted}]]
      if {$below eq "port"} { return port }
      lappend repeaters $inst {*}[lindex $below 1]
      lappend loads {*}[lindex $below 0]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $loads $repeaters]
}

# Number of loads a register drives through buffers, its own SI included.
proc register_fanout {flop} {
  set tree [leaf_loads [[$flop findITerm QN] getNet]]
  if {$tree eq "port"} { return 1 }
  llength [lindex $tree 0]
}

# Registers above the load limit, each as {name loads}
proc registers_over {block limit} {
  set over {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set loads [register_fanout $inst]
    if {$loads > $limit} { lappend over [list [$inst getName] $loads] }
  }
  return $over
}
