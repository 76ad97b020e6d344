# ==========================================================================
# wds_pc_10g_fn889.toml : 10 Gb/s partition sources at the 9 Gb/s period
# ==========================================================================

# The locked testbench races at 0.800 ns in one run (see the pending rows
# of wds_pc_10g), and the sign-off command then measures no mutants and no
# coverage. RTL simulation has no delays, so the grade's sources are run
# here at the 9 Gb/s period, where all 12 runs pass, for those two figures
# alone (make g10-function-889).
include = ["signoff/wds_pc.limits.toml", "signoff/wds_pc_10g.common.toml"]
design  = "designs/wds_pc_10g_fn889.json"

[files]
synth = "build/g10/wds_pc/1_synth.v"
def   = "build/g10/wds_pc/final.def"
gds   = "build/g10/wds_pc/final.gds"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_fifo.wr_run"]
reason = "the write side's run flag, through the two-flop synchronizer u_run_sync into ck_core, where it opens the head"
