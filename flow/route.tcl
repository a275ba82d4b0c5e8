# Routing: global route, repair, antennas, fill cells, detailed route

source flow/setup.tcl
set ::clock_tree_built 1
read_stage 4_cts
source flow/strip.tcl

# Signals stay on Metal2 to Metal5; TopMetal1 is left to the supply.
# We hold back no capacity: at 0.65 on Metal2 and 0.5 on Metal3 the mouths
# of the 40 um gaps between the SRAMs, where every vertical net across a
# macro row has to pass, overflowed by 2,500 tracks, and at 0.1 by a few.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0

# Global route
global_route -congestion_report_file $results/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Long nets
# The library allows slews up to 2.5 ns, so a small gate could drive a net of
# a millimetre round an SRAM row untouched; 0.3 pF on a nand2_2 cost 1.2 ns.
# Within this step we hold slews to 0.6 ns, so that such nets get buffers.
set_max_transition 0.6 [current_design]

# Repair on global routes
# Vertical wires cannot cross an SRAM, so a net from the correlator's
# channel to the logic north of its upper row takes a gap between the macros,
# up to a millimetre out of its way. Repair cells route the same way: further
# rounds of repair on the new routes swung between -0.9 and -4.8 ns without
# settling, so we make one.
set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]
set_clock_uncertainty -hold 0.13 [input_port_flops]
set_clock_uncertainty -hold 0.09 [gated_flop_clock_pins]

proc repair_on_routes {setup_margin args} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin 0.12
    clock_cells_out_of_strip
    detailed_placement
    global_route -end_incremental {*}$args
}

repair_on_routes 0.05 -congestion_report_file $results/5_route_congestion_repair.rpt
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

# Fill and detailed route
# Plain fill cells only: the decap cells break rule M1.b. They go in before
# the detailed route, which then routes around them cleanly.
proc fill_and_route {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $::results/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    check_antennas
}

clear_notch_pins
fill_and_route

# Repair on the extracted wires
# The routes of repair cells added on global routes can still go round an
# SRAM row, so we time the real wires and repair what misses, in an
# incremental route of the nets that the repair touched. The extraction
# reads each corner's capacitance as sign-off does (flow/setup.tcl), and a
# round aims 0.3 ns beyond zero: the base's setup margin of 0.227 ns
# (specification, Power) and 0.07 ns for what still differs between this
# extraction and sign-off's. We make two rounds at most.
set routed_margin 0.30

proc extract_routed {} {
    extract_wires $::results/5_route.spef
    report_worst_slack -max
    report_tns
}

extract_routed
for {set round 1} {$round <= 2} {incr round} {
    if {[worst_slack -max] >= $routed_margin} break
    puts "Routed repair, round $round"
    remove_fillers
    repair_on_routes $routed_margin
    fill_and_route
    extract_routed
}

write_db $results/5_route.odb
