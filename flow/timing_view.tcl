# Liberty view of a routed level at one corner, VIEW_CORNER, in a session that loads no other corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# The kit gives the SRAMs' fast corner at -55 C, the cells' at -40 C
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_library sram_corner

read_liberty $platform/lib/$cell_library.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

# The SDC has no driving cell: one on the clock port would count into every
# arc of the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_LIBERTY)
