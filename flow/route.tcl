# Routing: global route, repair, antennas, fill cells, detailed route

source flow/setup.tcl
set ::clock_tree_built 1
read_stage 4_cts

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Signals stay on Metal2 to Metal5; TopMetal1 is left to the supply.
# Crowding Metal2 slows the detailed route most, so it gets the largest
# share held back.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Notch keep-out
# The notch is the corner of the bounding box that the die polygon leaves
# out; every routing layer gets an obstruction over it.
set die [$block getDieArea]
set inner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        lappend inner $x $y
    }
}
if {[llength $inner] != 2} {
    error "expected one inner corner of the die, found [expr {[llength $inner] / 2}]"
}
lassign $inner notch_x notch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $notch_x $notch_y [$die xMax] [$die yMax]
}

# Global route
global_route -congestion_report_file $results/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas
# The diode cell is barred from every other step.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 10
set_dont_use sg13g2_antennanp
detailed_placement
check_placement
check_antennas

# Fill
# Plain fill cells only: the decap cells break rule M1.b. They go in before
# the detailed route, which then routes around them cleanly.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Detailed route
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas

write_db $results/5_route.odb
