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
