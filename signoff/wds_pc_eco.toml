# ==========================================================================
# wds_pc_eco.toml : sign-off of the partition after the clear ECO
# ==========================================================================

include = ["signoff/wds_pc.limits.toml", "signoff/wds_pc.common.toml"]
design  = "designs/wds_pc_eco.json"

# the patched RTL's netlist, so that equivalence proves the layout against it
[files]
synth = "build/eco/wds_pc/1_synth.v"
def   = "build/eco/wds_pc/final.def"
gds   = "build/eco/wds_pc/final.gds"

# ==========================================================================
# Frozen layout
# ==========================================================================
# The ECO starts from the routed partition of release 1.0 and may add and
# remove logic only around the two changed registers. The start is read as
# DEF, since the sign-off's database reader is older than the layout's.
[frozen]
start  = "build/wds_pc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_14661_", "_14706_", "_14709_", "_14710_"]
reason = "the inverter before ack, the AND3 before wr_run and the OA211 and AO221 before wr_req fed only the release 1.0 next state of those registers, and the ECO removes them"

# ECO size, bounded by the estimate written before the first ECO run
[[goal]]
figure = "cells_added"
max    = 16

[[goal]]
figure = "cells_removed"
max    = 6

[[goal]]
figure = "cells_resized"
max    = 2

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 70
