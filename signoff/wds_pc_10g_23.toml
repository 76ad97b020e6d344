# ==========================================================================
# wds_pc_10g_23.toml : sign-off of the 10 Gb/s partition, release 2.3
# ==========================================================================

include = ["signoff/wds_pc_10g.limits.toml", "signoff/wds_pc_10g.common.toml"]
design  = "designs/wds_pc_10g_23.json"

[files]
synth = "build/g23/wds_pc/1_synth.v"
def   = "build/g23/wds_pc/final.def"
gds   = "build/g23/wds_pc/final.gds"

# ==========================================================================
# Outline
# ==========================================================================
# frozen with the grade's RTL: synthesis at 0.800 ns and the spare gates at
# 54 % starting utilization, 82.08 x 40.77 um
[[goal]]
figure = "die_area_um2"
max    = 3346.5

# ==========================================================================
# Crossings
# ==========================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_fifo.wr_run"]
reason = "the write side's run flag, through the two-flop synchronizer u_run_sync into ck_core, where it opens the head"

# ==========================================================================
# Spare gates
# ==========================================================================
# The spare gates spare_g<g>_<cell> stand in groups with their inputs on
# the group's tie cell spare_g<g>_tie and their outputs open, for
# metal-only ECOs. The structure check reports nothing for them, and an
# [[allow]] entry that names them fails as a name that matches no
# finding, so they are listed here and in the layout's spare report.
