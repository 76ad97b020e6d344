# ==========================================================================
# pdn.tcl : wds_top power grid from M9 bumps to cells, SRAMs, partitions
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Each net has an M9 strap every 50 um, under its microbumps, and an M8
# strap every 25 um, so that no M7 strap runs more than 12.5 um to the
# next M8 of its net. M8 and M9 are as wide as their rules allow (2.0 um),
# because their sheet resistance sets most of the drop between bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64  -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0   -pitch 25.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 2.0   -pitch 50.0 -offset 12.5

# Vias above M6 need their cuts spread, or the deck's cut spacing fails.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# SRAMs: M5 straps across their M4 rails
# --------------------------------------------------------------------------
# No halo above and below an SRAM: the core's M5 straps then reach the
# last row beside it, whose rail had no M5 across the SRAM's width.
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE \
  -halo [list [lindex $block_halo 0] 0.0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# --------------------------------------------------------------------------
# Partitions: the M7 straps land on their M6 pins
# --------------------------------------------------------------------------
define_pdn_grid -name partition -macro -cells wds_pc -voltage_domains CORE \
  -halo $block_halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
