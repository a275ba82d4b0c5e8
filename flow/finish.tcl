# Final views of the routed block: database, DEF, netlist, SDC, LEF and SPEF

source flow/setup.tcl
set ::clock_tree_built 1
read_stage 5_route

# The router's checker on the final wiring
check_placement
check_antennas
detailed_route -check_only -output_drc $results/6_final_drc.rpt

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
write_sdc $results/6_final.sdc
write_abstract_lef -bloat_occupied_layers $results/6_final.lef

# Extraction comes last, since it drops the router's patches from the
# database in memory
extract_wires $results/6_final.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
