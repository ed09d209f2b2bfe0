# fill: the kit's two narrowest fillers
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
