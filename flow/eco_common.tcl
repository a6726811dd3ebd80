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

# Data input pins whose worst slew at either corner is over the limit (ps):
# their count and the worst slew, as the Vt swap reads them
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

# worst slew of a pin (ps): the maximum over both corners, rise and fall,
# which is what OpenSTA's vertex slew gives for max
proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}
}

# Cuts pins into count groups of nearly equal size along the longer side of
# their bounding box, so that each group is compact.
proc compact_groups {iterms count} {
  if {$count <= 1} { return [list $iterms] }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 2}]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $iterms]) * $first / $count)}]
  concat [compact_groups [lrange $sorted 0 $cut-1] $first] [compact_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Wide data nets
# repair_design estimates the wires it builds and upsizes drivers, so it
# leaves alone a net whose driver is already the largest buffer and whose
# routed wire is longer than its estimate. net5105 of run 29 (144 loads
# behind a BUFx24 in the weight row merge) read 264.5 ps after the first
# route, 332.7 ps at FF after the third ECO route, once the setup repair had
# upsized its loads, and 331.1 ps in sign-off (limit 320 ps): three rounds
# of repair_design did not bring it down. A signal net with more than
# min_loads input pins whose worst pin reads over slew (ps, either corner)
# is listed with its pins and that slew.
# The scan_en tree has its own split in flow/eco.tcl and is left out.
proc wide_data_nets {min_loads slew} {
  set block [ord::get_db_block]
  set scan_tree {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set scan_tree [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} { lappend queue [[[$iterm getInst] getFirstOutput] getNet] }
    }
  }
  worst_slack -max
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    if {[llength [$net getBTerms]] || [dict exists $scan_tree [$net getName]]} continue
    set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $pins] <= $min_loads} continue
    set worst [tcl::mathfunc::max 0.0 {*}[lmap iterm $pins {pin_slew $iterm}]]
    if {$worst > $slew} { lappend nets [list $net $pins $worst] }
  }
  return $nets
}

# The listed nets' pins are cut into compact groups of at most group pins,
# each under a buffer of the given master at its centre, fed by the net's
# driver. The buffers are placed there for legalize_changed to legalize.
proc split_data_nets {nets group master tag} {
  set block [ord::get_db_block]
  set buffers 0
  foreach item $nets {
    lassign $item net pins worst
    set count [expr {int(ceil(double([llength $pins]) / $group))}]
    foreach part [compact_groups $pins $count] {
      set name "${tag}_$buffers"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
      if {$buffer eq "NULL"} { fail "could not create ${name}_buffer" }
      set part_net [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $part_net
      set x 0
      set y 0
      foreach iterm $part {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        $iterm disconnect
        $iterm connect $part_net
      }
      $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
    puts [format "eco: data net %s read %.1f ps on %d pins, now %d groups" [$net getName] $worst [llength $pins] $count]
  }
  puts "eco: [llength $nets] wide data nets split under $buffers buffers ($tag)"
}
