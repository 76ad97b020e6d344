# Lazulite-WDS pseudo-channel partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 42000                      # twice the planned 21,000

[limits]
ir_drop_pct = 0.75                 # the partition's share of the block's 3%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.889               # crossing bound: one destination period

[[timing.clock]]
name = "ck_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ck_wr"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ck_scan*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline frozen at RTL freeze: 82.08 x 39.96 um, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3300.0
