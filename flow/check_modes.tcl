# Constraints of one mode on a database: names that match nothing stop with
# an error, and so does a dirty check_setup in functional mode.

source flow/setup.tcl

set odb $::env(SCE_CHECK_DB)
read_db $odb
read_corner_libraries
read_constraints $::env(SCE_SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a clock gate looks unclocked. Sign-off
# times those registers, and its early run holds shift to check_setup.
if {[file tail $::env(SCE_SDC)] ne "shift.sdc"} {
  check_constraints
  puts "$::env(SCE_SDC) on [file tail $odb]: names and check_setup clean"
} else {
  puts "$::env(SCE_SDC) on [file tail $odb]: names clean"
}
