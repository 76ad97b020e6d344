# ==========================================================================
# limits_wrong.tcl : budgets with an SLVT share of 0.5 %
# ==========================================================================

source scripts/budgets/limits.tcl

# Below the SLVT share that timing repair leaves in every level
set slvt_share_max 0.5
