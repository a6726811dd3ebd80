# SLVT share of the standard cells (openroad -no_init -db DATABASE -exit scripts/check_vt.tcl)

set slvt_limit_pct 32.0

proc fail {message} {
  puts "CHECK VT FAIL: $message"
  exit 1
}

if {[catch {ord::get_db_block} block] || $block eq "NULL"} { fail "no database loaded (openroad -db)" }

# count by flavour, leaving out macros, taps, fillers and decaps
set flavours {SL L R}
foreach flavour $flavours { set count($flavour) 0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match CORE_WELLTAP* [$master getType]] || [$master getType] in {CORE_SPACER ENDCAP}} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    fail "[$inst getName] has master [$master getName] of no known flavour"
  }
  incr count($flavour)
}

set total [expr {$count(SL) + $count(L) + $count(R)}]
if {$total == 0} { fail "no standard cells in [$block getName]" }
foreach flavour $flavours name {SLVT LVT RVT} {
  puts [format "%-5s %7d cells %6.2f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}

set share [expr {100.0 * $count(SL) / $total}]
if {$share > $slvt_limit_pct} {
  fail [format "SLVT share %.2f%% is over %.0f%%" $share $slvt_limit_pct]
}
puts [format "CHECK VT PASS: SLVT %.2f%% of %d cells, limit %.0f%%" $share $total $slvt_limit_pct]
