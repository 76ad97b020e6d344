# ==========================================================================
# wds_top_eco.toml : sign-off of the top with the ECO'd partition
# ==========================================================================

include = ["signoff/wds_top.limits.toml", "signoff/wds_top.common.toml"]
design  = "designs/wds_top_eco.json"

[vars]
partition = "build/eco/wds_pc"

# The top's own netlist and layout are those of release 1.0. Only its GDS
# is merged again, with the partition's new layout.
[files]
synth = "build/wds_top/1_synth.v"
def   = "build/eco/wds_top/final.def"
gds   = "build/eco/wds_top/final.gds"

# ==========================================================================
# Partition
# ==========================================================================

# the hardened partition after the ECO, placed four times
[[macro]]
name   = "wds_pc"
lef    = "$partition/views/wds_pc.lef"
gds    = "$partition/final.gds"
lib    = { slow = "$partition/views/wds_pc_ss.lib", typical = "$partition/views/wds_pc_tt.lib", fast = "$partition/views/wds_pc_ff.lib" }
report = "build/signoff/wds_pc_eco/report.json"

# ==========================================================================
# Frozen layout
# ==========================================================================
# The top's own cells, connections, placement, clock tree and wiring are
# those of release 1.0, on every layer. Its database is read again from the
# release's DEF around the partition's new abstract, and the DEF written
# from it equals the start byte for byte, which the check refuses to
# compare (signoff/pending); make eco-top-same holds the two equal.
[frozen]
start  = "build/wds_top/final.def"
keep   = ["netlist", "ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
