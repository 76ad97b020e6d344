# ==========================================================================
# limits_low_hold.tcl : budgets with a hold-buffer share of 1 %
# ==========================================================================

source scripts/budgets/limits.tcl

# Below the hold-buffer share of every partition layout, so that the check
# fails whenever it counts the partition's hold buffers, whatever their names
set hold_share_max 1.0
