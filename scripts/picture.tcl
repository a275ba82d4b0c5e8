# Layout picture of a DEF: openroad -exit scripts/picture.tcl with DEF_FILE and IMAGE_FILE set

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins; the grid only on its two upper layers
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
