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
