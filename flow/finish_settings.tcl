# Fill and extraction settings

set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_masters {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform/rcx_patterns.rules
