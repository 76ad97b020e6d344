# ==========================================================================
# wds_pc_eco2.toml : sign-off of the partition after the core reset ECO
# ==========================================================================

include = ["signoff/wds_pc.limits.toml", "signoff/wds_pc.common.toml"]
design  = "designs/wds_pc_eco2.json"

# the twice-patched RTL's netlist, so that equivalence proves the layout against it
[files]
synth = "build/eco2/wds_pc/1_synth.v"
def   = "build/eco2/wds_pc/final.def"
gds   = "build/eco2/wds_pc/final.gds"

# ==========================================================================
# Frozen layout
# ==========================================================================
# The ECO of release 1.2 starts from the routed partition of release 1.1,
# read as DEF since the sign-off's database reader is older than the
# layout's, and may change logic only around ack.
[frozen]
start  = "build/eco/wds_pc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["eco_4", "eco_5", "eco_6"]
reason = "the OAI21, AND5 and AND4 that release 1.1 added before ack fed only its release 1.1 next state, and the ECO removes them"

# ECO size, bounded by the estimate written before the first ECO run
[[goal]]
figure = "cells_added"
max    = 8

[[goal]]
figure = "cells_removed"
max    = 3

[[goal]]
figure = "cells_resized"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 30
