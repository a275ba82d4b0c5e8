# Libraries, corners and wire values shared by every stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}
set results $::env(RESULTS_DIR)
set_thread_count $::env(FLOW_THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Cells that no step may add
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn* sg13g2_einvn*}

proc read_stage {name} {
    read_db $::results/$name.odb
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
}

# Extraction of routed wires
# Resistance comes from the technology LEF: the extraction rules alone give
# the kit's vias a tenth of their resistance, and long nets round the SRAM
# rows then read up to half of their delay against sign-off.
proc extract_wires {spef} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -lef_res
    write_spef $spef
    read_spef $spef
}
