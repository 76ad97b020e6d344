# ==========================================================================
# removed_spare.tcl : spare check on a database with three spares spoiled
# ==========================================================================

# A bad case for check_spare_gates, run as a stage of wds_pc_10g on its
# placed database: one spare is removed, one resized and one output
# connected, and the check must stop the stage on all three.
source flow/common.tcl
source flow/spares.tcl

# The database refuses to edit a kept instance, so the marks come off
# first, as a careless script would take them off, and go back after.
set block [ord::get_db_block]
set spoiled {spare_g3_nand2x1 spare_g5_bufx2 spare_g7_invx2}
foreach name $spoiled {
  [$block findInst $name] setDoNotTouch 0
}
[$block findNet spare_g3_tied] setDoNotTouch 0

odb::dbInst_destroy [$block findInst spare_g3_nand2x1]
[$block findInst spare_g5_bufx2] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
[[$block findInst spare_g7_invx2] findITerm Y] connect [odb::dbNet_create $block eco_fix]

foreach name [lrange $spoiled 1 end] {
  [$block findInst $name] setDoNotTouch 1
}
[$block findNet spare_g3_tied] setDoNotTouch 1

check_spare_gates removed_spare
