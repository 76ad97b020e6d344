# ==========================================================================
# wds_top_10g.common.toml : modes, crossings, scan and power of the 10 Gb/s top
# ==========================================================================

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/wds_top_10g.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wds_top_10g_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# ==========================================================================
# Crossings
# ==========================================================================
# The host clocks cross to ck_core only inside the partitions, whose own
# configuration lists those crossings.

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.req", "u_sts.req"]
reason = "four-phase requests of the configuration and status images, each through a two-flop synchronizer into ck_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.ack", "u_cfg.loaded", "u_sts.ack"]
reason = "acknowledges and the core's loaded flag, each through a two-flop synchronizer into ck_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.snapshot"]
reason = "configuration image held while the request is up, taken whole by ck_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_sts.snapshot"]
reason = "status image held while the acknowledge is up, taken whole by ck_ring on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset asserts its domain's reset synchronizer and is released through it"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "the reset synchronizers are no scan flops, and their outputs reach the chains only through functional inputs that scan_en bypasses while shifting"

# The host resets go straight to the partitions' own reset synchronizers,
# which the partition's configuration holds to the reset scheme.
[[crossing]]
scheme = "other"
from   = ["rst_wr0_n", "rst_wr1_n", "rst_wr2_n", "rst_wr3_n"]
reason = "each host reset reaches only its partition's rst_wr_n pin, behind which the partition synchronizes it"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after the first global placement"

# ==========================================================================
# Power
# ==========================================================================
# No SRAM power is added. Releases 2.1 and 2.2 clock every SRAM at every
# edge, and the SRAM Liberty's clock energy (1.345 pJ an edge) gives 3.03 mW
# a macro at 1.125 GHz, above the 3 mW that the drop limit assumes. Releases
# 2.3 and 2.4 include this file and gate each SRAM's clock with its chip
# enable; there the command's SRAM figure on the workload, 24.7 mW with
# leakage, is not below the 24 mW that the drop limit assumes for the 16
# macros (specification, sections 13.14 and 13.15).

[power]
workload = "test=workload"

# Microbump sites over the die (380.16 x 180.36 um), one point a bump at a
# crossing of an M9 and an M8 strap of its net, since M9 is thin: a bump
# placed between M8 straps lost 12% of VDD along it. Each net has an M9
# strap every 50 um (VSS from x = 13.58, VDD 25 um east) and an M8 strap
# every 25 um (VSS from y = 13.58, VDD 12.5 um north), so each net's bumps
# stand on a 50 um grid, the VDD grid 25 um east and 12.5 um north of VSS.
sources.VDD = [
  ["M9",  38.58,  26.08], ["M9",  88.58,  26.08], ["M9", 138.58,  26.08], ["M9", 188.58,  26.08],
  ["M9", 238.58,  26.08], ["M9", 288.58,  26.08], ["M9", 338.58,  26.08], ["M9",  38.58,  76.08],
  ["M9",  88.58,  76.08], ["M9", 138.58,  76.08], ["M9", 188.58,  76.08], ["M9", 238.58,  76.08],
  ["M9", 288.58,  76.08], ["M9", 338.58,  76.08], ["M9",  38.58, 126.08], ["M9",  88.58, 126.08],
  ["M9", 138.58, 126.08], ["M9", 188.58, 126.08], ["M9", 238.58, 126.08], ["M9", 288.58, 126.08],
  ["M9", 338.58, 126.08], ["M9",  38.58, 176.08], ["M9",  88.58, 176.08], ["M9", 138.58, 176.08],
  ["M9", 188.58, 176.08], ["M9", 238.58, 176.08], ["M9", 288.58, 176.08], ["M9", 338.58, 176.08],
]
sources.VSS = [
  ["M9",  13.58,  13.58], ["M9",  63.58,  13.58], ["M9", 113.58,  13.58], ["M9", 163.58,  13.58],
  ["M9", 213.58,  13.58], ["M9", 263.58,  13.58], ["M9", 313.58,  13.58], ["M9", 363.58,  13.58],
  ["M9",  13.58,  63.58], ["M9",  63.58,  63.58], ["M9", 113.58,  63.58], ["M9", 163.58,  63.58],
  ["M9", 213.58,  63.58], ["M9", 263.58,  63.58], ["M9", 313.58,  63.58], ["M9", 363.58,  63.58],
  ["M9",  13.58, 113.58], ["M9",  63.58, 113.58], ["M9", 113.58, 113.58], ["M9", 163.58, 113.58],
  ["M9", 213.58, 113.58], ["M9", 263.58, 113.58], ["M9", 313.58, 113.58], ["M9", 363.58, 113.58],
  ["M9",  13.58, 163.58], ["M9",  63.58, 163.58], ["M9", 113.58, 163.58], ["M9", 163.58, 163.58],
  ["M9", 213.58, 163.58], ["M9", 263.58, 163.58], ["M9", 313.58, 163.58], ["M9", 363.58, 163.58],
]
