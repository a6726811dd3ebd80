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
# the output ports it reaches, and the repeaters passed on the way.
proc leaf_loads {net {inverted 0}} {
  set loads {}
  set ports {}
  set repeaters {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lassign [leaf_loads [$output getNet] [expr {[is_inverter $inst] ? !$inverted : $inverted}]] below_loads below_ports below_repeaters
      lappend loads {*}$below_loads
      lappend ports {*}$below_ports
      lappend repeaters $inst {*}$below_repeaters
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $loads $ports $repeaters]
}

# Number of loads a register drives through buffers, its own SI and output
# ports included.
proc register_fanout {flop} {
  lassign [leaf_loads [[$flop findITerm QN] getNet]] loads ports
  expr {[llength $loads] + [llength $ports]}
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
