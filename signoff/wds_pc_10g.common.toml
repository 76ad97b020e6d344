# ==========================================================================
# wds_pc_10g.common.toml : modes, budgets and crossings of the 10 Gb/s partition
# ==========================================================================

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/wds_pc_10g.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wds_pc_10g_shift.sdc"]

# ==========================================================================
# Port budgets
# ==========================================================================
# The top times whole cycles between the partitions and the SRAMs, so the
# partition's own share of a port path is a flop and a buffer (a quarter
# of the period) and the top keeps the rest. The host and TSV ports carry
# the top's budget plus the top's part of the path to its pins.

# host port: 355 ps at the top, plus its hold and port buffers and the
# south-edge wire (75 ps at SS in flat timing of the first layout)
[[timing.port]]
name      = ["hw*"]
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# TSV write groups: 400 ps at the top, plus 100 um and the port buffer
[[timing.port]]
name      = ["tsv*"]
modes     = ["func"]
output_ns = [0.0, 0.480]
load_ff   = 10.0

# SID buffers, schedule, commands, configuration and status
[[timing.port]]
name      = ["mw*", "mr*", "slot*", "cmd*", "rsv*", "cfg*", "sts*", "rst_core_n"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# every port in shift mode, as the tester drives it
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# scan, clock and reset ports in functional mode
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ==========================================================================
# Macros
# ==========================================================================

# Not placed here; the bench runs the top around the partition.
[[macro]]
name  = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# ==========================================================================
# Benches
# ==========================================================================

# The partition alone, with slot_ok up before its first image, which the
# top never drives.
[[extra_bench]]
top      = "wds_pc_sched_tb"
files    = ["tests/unit/wds_tb_pkg.sv", "tests/unit/wds_pc_sched_tb.sv"]
plusargs = ["+wr_offset=0", "+wr_offset=300"]

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_fifo.wr_ptr", "u_host_fifo.wr_req"]
reason = "Johnson-coded write pointer and the FIFO clear request, each through a two-flop synchronizer into ck_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_fifo.rd_ptr", "u_host_fifo.ack"]
reason = "Johnson-coded read pointer and the clear acknowledge, each through a two-flop synchronizer into ck_wr"

[[crossing]]
scheme = "qualified"
from   = ["u_host_fifo.g_entry*.word"]
reason = "FIFO entries are written a pointer step before the synchronized write pointer shows them, and read only under head_vld"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_wr_n"]
modes  = ["func"]
reason = "each reset asserts its domain's reset synchronizer and is released through it"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_wr_n"]
modes  = ["shift"]
reason = "the reset synchronizers are no scan flops, and their outputs reach the chains only through functional inputs that scan_en bypasses while shifting"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after the first global placement"

# ==========================================================================
# Power
# ==========================================================================

[power]
workload = "test=workload"
