# Power grid: Metal1 rails, TopMetal1 straps up, Metal5 straps across the SRAMs and the strip

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch 40.0
set strap_width 3.0

# Revision B takes the band under the notch, so no supply pin may reach into
# it: the TopMetal1 straps under the notch end at its lower edge.
odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    [expr {round($core_notch_x * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($notch_y * $dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 10.0 -spacing 17.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins stand upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Strip feed
# The strip's rails are fed from Metal5 straps, each over a rail of its own
# net, that run west to the TopMetal1 straps of the west leg. Short Metal4
# straps under the notch join the rails to them. The grid builder takes
# these as existing shapes and adds the vias where they cross.
proc rail_net {y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == round($y * $dbu)} {
            set bottom_net [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
            return [$block findNet $bottom_net]
        }
    }
    error "no row starts at $y"
}

pdngen -reset
set feed_west [expr {$core_notch_x - 2 * $strap_pitch}]
set wires [dict create]
foreach net {VDD VSS} {
    dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]

for {set y [expr {$strip_bottom + $row_height}]} {$y < $strip_top} {set y [expr {$y + 3 * $row_height}]} {
    set net [[rail_net $y] getName]
    odb::dbSBox_create [dict get $wires $net] $metal5 \
        [expr {round($feed_west * $dbu)}] [expr {round(($y - 1.0) * $dbu)}] \
        [expr {round($rows_right * $dbu)}] [expr {round(($y + 1.0) * $dbu)}] STRIPE
}

set index 0
for {set x [expr {$core_notch_x + 5.0}]} {$x < $rows_right - 1.0} {set x [expr {$x + 15.0}]} {
    set net [lindex {VDD VSS} [expr {$index % 2}]]
    set x [snap $x $site_width]
    odb::dbSBox_create [dict get $wires $net] $metal4 \
        [expr {round(($x - 0.5) * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
        [expr {round(($x + 0.5) * $dbu)}] [expr {round($strip_top * $dbu)}] STRIPE
    incr index
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name strip -existing
add_pdn_connect -grid strip -layers {Metal1 Metal4}
add_pdn_connect -grid strip -layers {Metal4 Metal5}
add_pdn_connect -grid strip -layers {Metal5 TopMetal1}
pdngen
