# fill: the kit's decap cells, widest first, then its fillers. The top's free rows (about 50,000 um2)
# took 2.3 million of the two narrowest fillers, and sign-off's memory estimate follows the routed
# database's size, so that every one of its layout steps ran alone
set fill_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
