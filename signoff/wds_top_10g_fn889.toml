# ==========================================================================
# wds_top_10g_fn889.toml : 10 Gb/s top sources at the 9 Gb/s period
# ==========================================================================

# As wds_pc_10g_fn889.toml, for the top: mutants and coverage of the
# grade's sources with all 12 runs of the locked testbench at 0.889 ns.
include = ["signoff/wds_top.limits.toml", "signoff/wds_top_10g.common.toml"]
design  = "designs/wds_top_10g_fn889.json"

[vars]
partition        = "build/g10/wds_pc"
partition_report = "build/signoff/wds_pc_10g/report.json"

[files]
synth = "build/g10/wds_top/1_synth.v"
def   = "build/g10/wds_top/final.def"
gds   = "build/g10/wds_top/final.gds"

[[macro]]
name   = "wds_pc"
lef    = "$partition/views/wds_pc.lef"
gds    = "$partition/final.gds"
lib    = { slow = "$partition/views/wds_pc_ss.lib", typical = "$partition/views/wds_pc_tt.lib", fast = "$partition/views/wds_pc_ff.lib" }
report = "$partition_report"
