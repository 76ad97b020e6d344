# ==========================================================================
# wds_top.toml : sign-off configuration of the top level
# ==========================================================================

include = ["signoff/wds_top.limits.toml", "signoff/wds_top.common.toml"]
design  = "designs/wds_top.json"

[vars]
partition = "build/wds_pc"

[files]
synth = "build/wds_top/1_synth.v"
def   = "build/wds_top/final.def"
gds   = "build/wds_top/final.gds"

# ==========================================================================
# Partition
# ==========================================================================

# the hardened partition, placed four times
[[macro]]
name = "wds_pc"
lef  = "$partition/views/wds_pc.lef"
gds  = "$partition/final.gds"
lib  = { slow = "$partition/views/wds_pc_ss.lib", typical = "$partition/views/wds_pc_tt.lib", fast = "$partition/views/wds_pc_ff.lib" }
