# ==========================================================================
# wds_top_10g_24.toml : sign-off of the 10 Gb/s top, release 2.4
# ==========================================================================

include = ["signoff/wds_top_10g.limits.toml", "signoff/wds_top_10g.common.toml"]
design  = "designs/wds_top_10g_24.json"

# The partition is release 2.3's, unchanged. A run of the partition with an
# --out of its own gives its report with -D partition_report=OUT/report.json.
[vars]
partition        = "build/g23/wds_pc"
partition_report = "build/signoff/wds_pc_10g_23/report.json"

[files]
synth = "build/g24/wds_top/1_synth.v"
def   = "build/g24/wds_top/final.def"
gds   = "build/g24/wds_top/final.gds"

# ==========================================================================
# Partition
# ==========================================================================

# the hardened 10 Gb/s partition, placed four times
[[macro]]
name   = "wds_pc"
lef    = "$partition/views/wds_pc.lef"
gds    = "$partition/final.gds"
lib    = { slow = "$partition/views/wds_pc_ss.lib", typical = "$partition/views/wds_pc_tt.lib", fast = "$partition/views/wds_pc_ff.lib" }
report = "$partition_report"

# ==========================================================================
# Spare gates
# ==========================================================================
# The spare gates spare_g<g>_<cell> stand in groups with their inputs on
# the group's tie cell spare_g<g>_tie and their outputs open, for
# metal-only ECOs. The structure check reports nothing for them, and an
# [[allow]] entry that names them fails as a name that matches no
# finding, so they are listed here and in the layout's spare report.
