# Placement: global placement, scan stitching, repair and legalization

source flow/setup.tcl
read_stage 2_floorplan
source flow/scan.tcl

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# Received-stream capture
# The received path drops from the notch's pins to its first registers just
# below the revision B strip, so that the strip holds none of them. A region
# under the strip keeps them there.
proc received_registers {} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match rx_* [$bterm getName]]} {
            lappend nets [$bterm getNet]
        }
    }
    set seen {}
    set found {}
    for {set next 0} {$next < [llength $nets]} {incr next} {
        set net [lindex $nets $next]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] $inst
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    dict values $found
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set first_row [[lindex [$block getRows] 0] getBBox]
set core_margin [expr {[$first_row xMin] / double($dbu)}]
set row_height [expr {[$first_row dy] / double($dbu)}]
set strip_bottom [expr {floor((0.5 * $die_height - $core_margin) / $row_height + 1e-6) * $row_height}]
set capture_depth 40.0

set capture_region [odb::dbRegion_create $block rx_capture]
odb::dbBox_create $capture_region \
    [expr {round(0.6 * $die_width * $dbu)}] [expr {round(($strip_bottom - $capture_depth) * $dbu)}] \
    [expr {round(($die_width - $core_margin) * $dbu)}] [expr {round($strip_bottom * $dbu)}]
set capture_group [odb::dbGroup_create $capture_region rx_capture]
set captured [received_registers]
foreach inst $captured {
    $capture_group addInst $inst
}
puts "Received stream: [llength $captured] first registers held under the strip"

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Chains follow the first placement, then the placer settles their wires
stitch_scan_chains

# Port buffers
# Every switching port meets a buffer of its own, so the pins see one known
# load and drive whatever the chip puts on them. This comes after the
# stitching, which is what connects the scan ports. The nets between the
# signal ports and their buffers, clocks aside, are kept from repair, which
# would otherwise take a port buffer out again when it rebuffers the net
# behind it.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk reg_clk}} {
        [$bterm getNet] setDoNotTouch 1
    }
}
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

# Read and write paths of each SRAM
dict for {name slacks} [sram_slacks] {
    puts [format "SRAM %-36s read slack %6.3f ns, write slack %6.3f ns" $name {*}$slacks]
}

write_db $results/3_place.odb
write_def $results/3_place.def
