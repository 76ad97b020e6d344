# ==========================================================================
# image.tcl : picture of a placed level from its DEF
# ==========================================================================

source flow/kit.tcl
set ::env(BUILD_DIR) [file dirname $::env(DEF_FILE)]
source flow/$::env(LEVEL)/settings.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 800 $::env(IMAGE)
