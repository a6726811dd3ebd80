# Procedures shared by the ECO's repair, route and hold-round sessions

# parasitics of the routed layout, written to a SPEF file and read for
# both corners
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::build/$name.spef
  }
}

# A net's pins and their places, to find the nets that a repair changed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@$x,$y,[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

# master of every placed cell, to find the new and resized ones
proc placed_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
  }
  return $masters
}

# Only new and resized cells move: the others are locked for legalization.
proc legalize_changed {masters} {
  set block [ord::get_db_block]
  set unchanged {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} { lappend unchanged $inst }
  }
  foreach inst $unchanged { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $unchanged { $inst setPlacementStatus PLACED }
}

# The nets whose pins changed or moved lose their wires, ahead of the end
# of the incremental global route, which gives them new guides. Every other
# net keeps its wire and guide.
proc destroy_changed {before tag} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "eco: $changed nets changed ($tag)"
}

# Data input pins whose worst slew at SS is over the limit (ps): their
# count and the worst slew, as the Vt swap reads them
proc slow_data_pins {limit} {
  worst_slack -max
  set count 0
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} { incr count }
    }
  }
  list $count $worst
}
