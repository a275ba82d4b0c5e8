# Placement: global placement, scan stitching, repair and legalization

source flow/setup.tcl
read_stage 2_floorplan
source flow/scan.tcl

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Chains follow the first placement, then the placer settles their wires
stitch_scan_chains
global_placement -incremental -timing_driven -density 0.6 -pad_left 1 -pad_right 1
write_db $results/3_1_global.odb

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -path_group clk -group_path_count 3 -digits 3

write_db $results/3_place.odb
write_def $results/3_place.def
