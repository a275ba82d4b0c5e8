# Timing view of the routed block at one corner, VIEW_CORNER, in a session
# that loads no other corner's Liberty

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_library sram_corner

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $sram_dir/lef/$master.lef
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_liberty $platform/lib/$cell_library.lib

read_db $results/6_final.odb

# The written SDC names the slow library in its driving cells, which a
# session of another corner cannot read, and a driving cell would count into
# every arc of the view. We read a copy without them.
set sdc_in [open $results/6_final.sdc]
set sdc_out [open $results/6_final_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $results/6_final_$corner.sdc
source $platform/setRC.tcl
# Resistance from the technology LEF, as in every extraction of the flow
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
write_spef $results/6_final_$corner.spef
read_spef $results/6_final_$corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name loimaa_$corner $results/6_final_$corner.lib
