# Synthesis of loimaa with gatesyn, run from the project root by tools.mk

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/${macro}.lef
}

# Scan flops come from the scan swap after the floorplan, and delay cells
# stay free for hold repair.
set_dont_use $::env(DONT_USE_CELLS)

# Registers stay as written, with their stored polarity, for the equivalence
# check and the scan chains.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules only for the cell count by unit
if {[info exists ::env(KEEP_UNITS)]} {
    set_keep_hierarchy $::env(KEEP_UNITS)
}

read_rtl -top loimaa -parameter DENSE_TAPS=$::env(DENSE_TAPS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/loimaa_func.sdc

synthesize -stages $out/1_synth_stages
report_results
report_cell_usage > $out/1_synth_cells.txt
report_checks -path_count 5 > $out/1_synth_timing.txt
write_netlist $out/1_synth.v
