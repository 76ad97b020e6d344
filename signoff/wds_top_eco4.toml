# ==========================================================================
# wds_top_eco4.toml : sign-off of the top with the scan ECO'd partition
# ==========================================================================

include = ["signoff/wds_top.limits.toml", "signoff/wds_top.common.toml"]
design  = "designs/wds_top_eco4.json"

# A run of the partition with an --out of its own gives its report with
# -D partition_report=OUT/report.json.
[vars]
partition        = "build/eco4/wds_pc"
partition_report = "build/signoff/wds_pc_eco4/report.json"

# The top's own netlist and layout are those of release 1.0, which releases
# 1.1 to 1.3 kept. Only its GDS is merged again, with the partition's new
# layout.
[files]
synth = "build/wds_top/1_synth.v"
def   = "build/eco4/wds_top/final.def"
gds   = "build/eco4/wds_top/final.gds"

# ==========================================================================
# Partition
# ==========================================================================

# the hardened partition of release 1.4, placed four times
[[macro]]
name   = "wds_pc"
lef    = "$partition/views/wds_pc.lef"
gds    = "$partition/final.gds"
lib    = { slow = "$partition/views/wds_pc_ss.lib", typical = "$partition/views/wds_pc_tt.lib", fast = "$partition/views/wds_pc_ff.lib" }
report = "$partition_report"

# ==========================================================================
# Frozen layout
# ==========================================================================
# The top's own cells, connections, placement, clock tree and wiring are
# those of release 1.3, and so of release 1.0, on every layer. Its database
# is read again from release 1.3's DEF around the partition's abstract, and
# make eco4-top-same holds the DEF written from it equal to that start byte
# for byte.
[frozen]
start  = "build/eco3/wds_top/final.def"
keep   = ["netlist", "ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
