# ==========================================================================
# settings.tcl : wds_top_10g layout settings by stage
# ==========================================================================

source flow/wds_top/settings.tcl
set design wds_top

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# The host-clock scan ports are static in func, and the specification
# gives them 100 ps there.
set block_port_budgets {}
foreach pc {0 1 2 3} {
  set first [expr {5 * $pc}]
  set second [expr {5 * $pc + 1}]
  lappend block_port_budgets ck_wr$pc u_pc$pc/ck_wr ck_wr [list \
    in  "hw${pc}_vld hw${pc}_sid* hw${pc}_data* hw${pc}_par*" 0 355 \
    out "hw${pc}_rdy" 0 355 \
    in  "scan_in\\\[$first\\\] scan_in\\\[$second\\\]" 0 100 \
    out "scan_out\\\[$first\\\] scan_out\\\[$second\\\]" 0 100]
}

# --------------------------------------------------------------------------
# Spare gates
# --------------------------------------------------------------------------
# About 16,600 own cells make 1 % about 165 gates, so 16 groups of 10 gates
# (160), each with its own tie, no flop among them. Groups keep clear of
# the blocks and their halos.
set spare_groups   16
set spare_cells    {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
                    AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
                    XOR2x1_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set spare_tie_cell TIELOx1_ASAP7_75t_R
