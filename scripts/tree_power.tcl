# Power of a clocked checkpoint by OpenSTA's groups at one corner, on the
# placement estimate, to compare two clock trees on the same placement.
#   SCE_POWER_TREE_DB  checkpoint after the tree (e.g. 5_4_cts_repair.odb)
#   SCE_POWER_CORNER   ss or ff (default ss)
# The activity is OpenSTA's default (clock nets toggle every cycle, data
# 0.1), not the workload's, so only the Clock group compares with meaning;
# sign-off's clock_power_mw on the final database is the goal's figure.

source flow/setup.tcl
source flow/post_place.tcl

set database [expr {[info exists ::env(SCE_POWER_TREE_DB)] ? $::env(SCE_POWER_TREE_DB) : ""}]
if {![file exists $database]} { fail "no database '$database' in SCE_POWER_TREE_DB" }
set corner [expr {[info exists ::env(SCE_POWER_CORNER)] ? $::env(SCE_POWER_CORNER) : "ss"}]
if {$corner ni {ss ff}} { fail "SCE_POWER_CORNER must be ss or ff" }
load_clocked $database placement
report_power -corner $corner -digits 5
