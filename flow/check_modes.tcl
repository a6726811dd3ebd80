# Constraints of every mode on a database: names that match nothing or a
# dirty check_setup stop with an error.

source flow/setup.tcl

set odb $::env(SCE_CHECK_DB)
read_db $odb
read_corner_libraries
read_constraints $::env(SCE_SDC)
check_constraints
puts "$::env(SCE_SDC) on [file tail $odb]: check_setup clean"
