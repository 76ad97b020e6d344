# Lazulite-WDS pseudo-channel partition, 10 Gb/s speed grade (ck_core and
# ck_wr at 1.25 GHz): limits of the specification
kind = "block"
kit = "asap7"
cells = 42000                      # twice the planned 21,000

[limits]
ir_drop_pct = 0.55                 # the partition's share of the block's 3%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.800               # crossing bound: one destination period

[[timing.clock]]
name = "ck_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ck_wr"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ck_scan*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
