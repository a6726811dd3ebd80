# Fill and extraction settings

# The placer fills next to each cell with the filler of its own flavour,
# so every flavour in the block needs its fillers.
set filler_masters {}
foreach flavour {L SL R} {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_masters [concat TAPCELL_ASAP7_75t_L $filler_masters]
set extraction_rules $platform/rcx_patterns.rules
