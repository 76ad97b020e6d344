# ==========================================================================
# settings.tcl : wds_pc_10g layout settings by stage
# ==========================================================================

# Everything not set here is the 9 Gb/s grade's.
source flow/wds_pc/settings.tcl
set design wds_pc

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Synthesis at 0.800 ns gives 1,649.1 um2 of cells and the spare gates
# about 15 um2 more, so the core is about 3,082 um2 at 54%. It keeps the
# 9 Gb/s grade's width and takes three more rows (79.92 x 38.61 um,
# 53.9 %), and the outline is 82.08 x 40.77 um.
set core_rows    143
set core_sites   1480

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Setup repair on the host inputs at 0.800 ns splits their fanout, so the
# input pads go in first.
set hold_pad_first 1

# --------------------------------------------------------------------------
# Spare gates
# --------------------------------------------------------------------------
# About 12,450 placed cells without taps and fill make 1 % about 125 gates,
# so 12 groups of 10 gates (120), each with its own tie, no flop among them.
set spare_groups   12
set spare_cells    {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                    AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
                    XOR2x1_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set spare_tie_cell TIELOx1_ASAP7_75t_R
