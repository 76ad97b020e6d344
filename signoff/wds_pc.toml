# ==========================================================================
# wds_pc.toml : sign-off configuration of the partition
# ==========================================================================

include = ["signoff/wds_pc.limits.toml", "signoff/wds_pc.common.toml"]
design  = "designs/wds_pc.json"

[files]
synth = "build/wds_pc/1_synth.v"
def   = "build/wds_pc/final.def"
gds   = "build/wds_pc/final.gds"
