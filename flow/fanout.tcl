# Register fanout: clones of each register that drives too many loads

source flow/setup.tcl
source flow/place_settings.tcl
source flow/registers.tcl

load_checkpoint $build/4_2_global.odb
estimate_parasitics -placement

set block [ord::get_db_block]

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits loads into count groups of nearly equal size by cutting the longer
# side of their bounding box, so each group is compact.
proc split_loads {loads count} {
  if {$count <= 1} { return [list $loads] }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [location [lindex $load 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach load $loads x $xs y $ys { lappend keyed [list [expr {$wide ? $x : $y}] $load] }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $loads]) * $first / $count)}]
  concat [split_loads [lrange $sorted 0 $cut-1] $first] [split_loads [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [location [lindex $load 0]] lx ly
    incr x $lx
    incr y $ly
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]

# Clones share the original's D net, so a register that drives other
# registers can go over the limit once they are cloned. Passes repeat until
# no register is over. Within a pass the candidates and their load slacks
# are all read before the first edit, so the timer is not updated once a
# clone.
set cloned 0
set clones 0
set skipped {}
set report [open $reports/fanout_clones.txt w]
for {set pass 1} {$pass <= 4} {incr pass} {
  set candidates {}
  foreach flop [lmap inst [$block getInsts] {expr {[is_register $inst] ? $inst : [continue]}}] {
    set name [$flop getName]
    lassign [leaf_loads [[$flop findITerm QN] getNet]] loads ports repeaters

    # Output ports and the flop's own SI stay with the original. SI stands
    # for the next flop of its chain, so it counts but never moves.
    set fixed [expr {[llength $ports] + 1}]
    set loads [lmap load $loads {expr {[[lindex $load 0] getInst] eq $flop ? [continue] : $load}}]
    if {[llength $loads] + $fixed <= $fanout_limit} continue

    # A synchronizer's first stage and the stage after it stay single, so
    # that one synchronized value reaches all loads.
    set driver [[[$flop findITerm D] getNet] getFirstOutput]
    if {[string match $synchronizer_pattern $name] || ($driver ne "NULL" && [string match $synchronizer_pattern [[$driver getInst] getName]])} {
      lappend skipped $name
      continue
    }

    set slacks [lmap load $loads {
      set iterm [lindex $load 0]
      get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max
    }]
    lappend candidates [list $flop $loads $fixed $repeaters $slacks]
  }

  foreach candidate $candidates {
    lassign $candidate flop loads fixed repeaters slacks
    set name [$flop getName]
    set count [expr {int(ceil(double([llength $loads]) / ($fanout_limit - $fixed)))}]
    set slack_of {}
    foreach load $loads slack $slacks { dict set slack_of [lindex $load 0] $slack }
    set groups [split_loads $loads $count]

    # The original keeps the group with the worst slack, whose loads drew it
    # to its place in timing-driven placement. Every other group gets a clone
    # at its centre, with one inverter there for the loads that see the
    # complement. Repair buffers the clones' nets.
    set kept 0
    set worst {}
    set index 0
    foreach group $groups {
      foreach load $group {
        set slack [dict get $slack_of [lindex $load 0]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set kept $index
        }
      }
      incr index
    }

    set index 0
    foreach group $groups {
      if {$index == $kept} { incr index; continue }
      lassign [centre $group] x y
      set clone [odb::dbInst_create $block [$flop getMaster] "${name}_clone$index"]
      foreach pin {CLK D SE} { [$clone findITerm $pin] connect [[$flop findITerm $pin] getNet] }
      set clone_net [odb::dbNet_create $block "${name}_clone${index}_q"]
      [$clone findITerm QN] connect $clone_net
      [$clone findITerm SI] connect $clone_net
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      set complement {}
      foreach load $group {
        lassign $load iterm inverted
        $iterm disconnect
        if {$inverted} {
          if {$complement eq ""} {
            set inverter [odb::dbInst_create $block $inverter_master "${name}_clone${index}_inv"]
            [$inverter findITerm A] connect $clone_net
            set complement [odb::dbNet_create $block "${name}_clone${index}_qbar"]
            [$inverter findITerm Y] connect $complement
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
          }
          $iterm connect $complement
        } else {
          $iterm connect $clone_net
        }
      }
      incr clones
      incr index
    }

    # buffers and inverters left without loads
    foreach repeater [lreverse $repeaters] {
      set net [[$repeater findITerm Y] getNet]
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
      }
    }
    puts $report [format "pass %d: %s %d loads, %d clones, worst load slack %.1f ps" $pass $name [llength $loads] [expr {$count - 1}] $worst]
    incr cloned
  }
  if {![llength $candidates]} break
}
close $report
global_connect
puts "cloned $cloned registers into $clones clones"
if {[llength $skipped]} { puts "synchronizer stages left single: [lsort -unique $skipped]" }

set over [registers_over $block $fanout_limit]
if {[llength $over]} { fail "registers above $fanout_limit loads after cloning: [lrange $over 0 9]" }

detailed_placement
estimate_parasitics -placement
report_stage 4_3_fanout
save_checkpoint 4_3_fanout
