# Lazulite-WDS top, 10 Gb/s speed grade (ck_core and ck_wr0..3 at
# 1.25 GHz): limits of the specification
kind = "block"
kit = "asap7"
cells = 26000                      # twice the planned 13,000 own cells

[limits]
ir_drop_pct = 2.45                 # the top's share of the block's 3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.800               # crossing bound: one destination period

[[timing.clock]]
name = "ck_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ck_wr*"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ck_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "ck_scan*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# host write data and ready, on ck_wr0..3
[[timing.port]]
name = ["hw*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# TSV write groups, on ck_core
[[timing.port]]
name = ["tsv*"]
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 10.0

# commands and read reservations, on ck_core
[[timing.port]]
name = ["cmd*", "rsv*"]
modes = ["func"]
input_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"

# register ring, on ck_ring
[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports in shift mode
[[timing.port]]
name = ["scan*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports in func mode, where they are held static
[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every other port and mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained write throughput of the testbench's workload run: the bench
# prints bursts per cycle at 36 GB/s each (32 bytes at 1.125 GHz), and at
# 1.25 GHz each is 40 GB/s
[[goal]]
figure = "block_gbps_10g"
value = "bench_block_gbps * 10.0 / 9.0"
min = 160.0

# the outline of the 9 Gb/s grade, so that either grade fills the same slot
# of the base die: 380.16 x 180.36 um
[[goal]]
figure = "die_area_um2"
max = 68600.0
