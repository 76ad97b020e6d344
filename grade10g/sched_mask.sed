# ==========================================================================
# sched_mask.sed : scheduler whose candidates ignore the slot mask
# ==========================================================================
s/assign ready     = nonempty & ~hold & mask_q;/assign ready     = nonempty \& ~hold;/
