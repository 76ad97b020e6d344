# ==========================================================================
# wds_pc_eco4.toml : sign-off of the partition after the scan ECO
# ==========================================================================

include = ["signoff/wds_pc.limits.toml", "signoff/wds_pc.common.toml"]
design  = "designs/wds_pc_eco4.json"

# The RTL is release 1.3's, so equivalence proves the layout against the
# thrice-patched RTL's netlist with scan_en held low.
[files]
synth = "build/eco3/wds_pc/1_synth.v"
def   = "build/eco4/wds_pc/final.def"
gds   = "build/eco4/wds_pc/final.gds"

# ==========================================================================
# Crossings
# ==========================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_fifo.wr_run"]
reason = "the write side's run flag, through the two-flop synchronizer u_run_sync into ck_core, where it opens the head"

# ==========================================================================
# Frozen layout
# ==========================================================================
# The scan ECO of release 1.4 starts from the routed partition of release
# 1.3, read as DEF since the sign-off's database reader is older than the
# layout's. Only the three flops of release 1.3's ECO become scan flops,
# and the chain links beside them change.
[frozen]
start  = "build/eco3/wds_pc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_host_fifo.u_run_sync.meta$_DFF_P_", "u_host_fifo.u_run_sync.q$_DFF_P_"]
reason = "u_host_fifo.u_run_sync.meta and .q, plain flops of release 1.3 on ck_core, are replaced under their own names by their scan twin SDFHx1, which is 0.27 um wider, and the legalizer moves each within 2 um of its old place on the same clock leaf net; u_host_fifo.cleared keeps its place"

# ECO size, from the estimate in eco/README.rst, section 3.4
[[goal]]
figure = "cells_added"
max    = 6

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 3

[[goal]]
figure = "cells_moved"
max    = 3

[[goal]]
figure = "nets_rerouted"
max    = 40
