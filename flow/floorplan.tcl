# Floorplan of loimaa: the L outline, macros, pins and keep-outs

source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design loimaa
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline
# The bounding box is twice as wide as tall and the northeast notch, which
# the receive front end takes, is 40% of each side. Every position below
# follows from these two numbers.
set die_width 2360.0
set die_height [expr {$die_width / 2.0}]
set notch_x [expr {0.6 * $die_width}]
set notch_y [expr {0.6 * $die_height}]
set strip_y [expr {0.5 * $die_height}]
set core_margin 10.0

set site_width 0.48
set row_height 3.78
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

set die_polygon [list \
    0 0 \
    $die_width 0 \
    $die_width $notch_y \
    $notch_x $notch_y \
    $notch_x $die_height \
    0 $die_height]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
set core_polygon [list \
    $core_left $core_bottom \
    $core_right $core_bottom \
    $core_right $core_notch_y \
    $core_notch_x $core_notch_y \
    $core_notch_x $core_top \
    $core_left $core_top]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site CoreSite

make_routing_tracks

# Core extent as the rows came out
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set rows_left [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]] / double($dbu)}]
set rows_bottom [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]] / double($dbu)}]
set rows_right [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]] / double($dbu)}]
set rows_top [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]] / double($dbu)}]

# Macros
# The SRAMs have every signal pin on the bottom edge. The delay line sits
# against the north edge of the west leg with its pins facing down to the
# canceller. The correlator's working arrays line the south edge mirrored,
# so that their pins face up, and the cross-spectrum banks face them across
# the butterfly channel.
set macro_gap 40.0
set macro_halo 20.0
set channel_height 150.0

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set delay_sram [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *]
set sram_width [expr {[[$delay_sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$delay_sram getMaster] getHeight] / double($dbu)}]
set delay_x [snap [expr {($rows_left + $core_notch_x - $sram_width) / 2.0}] $site_width]
set delay_y [snap [expr {$rows_top - $sram_height}] $row_height]
place_sram $delay_sram $delay_x $delay_y R0

set bank_names {u_bank_a0 u_bank_a1 u_bank_b0 u_bank_b1}
set banks [lmap name $bank_names { find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *${name}* }]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set row_width [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $macro_gap}]
set bank_x [snap [expr {$rows_right - $row_width}] $site_width]
set lower_y $rows_bottom
foreach bank $banks {
    place_sram $bank $bank_x $lower_y MX
    set bank_x [snap [expr {$bank_x + $bank_width + $macro_gap}] $site_width]
}

# The cross-spectrum row is centred over the working arrays, with a wider gap
# between its banks. Flush with the east edge it closed the channel's east
# end, and the thousand nets into that pocket overflowed its one way out.
set spectrum_gap 120.0
set spectrum_names {u_spectrum0 u_spectrum1}
set spectra [lmap name $spectrum_names { find_macro RM_IHPSG13_1P_256x48_c2_bm_bist *${name}* }]
set spectrum_width [expr {[[[lindex $spectra 0] getMaster] getWidth] / double($dbu)}]
set spectrum_row_width [expr {[llength $spectra] * $spectrum_width + ([llength $spectra] - 1) * $spectrum_gap}]
set bank_row_west [expr {$rows_right - $row_width}]
set spectrum_x [snap [expr {$bank_row_west + ($row_width - $spectrum_row_width) / 2.0}] $site_width]
set upper_y [snap [expr {$lower_y + $sram_height + $channel_height}] $row_height]
foreach spectrum $spectra {
    place_sram $spectrum $spectrum_x $upper_y R0
    set spectrum_x [snap [expr {$spectrum_x + $spectrum_width + $spectrum_gap}] $site_width]
}

# No rows within a halo of the macros, which keeps their pin side clear for
# the router
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set correlator_west [expr {$rows_right - [llength $banks] * $bank_width - ([llength $banks] - 1) * $macro_gap}]

# Revision B strip
# Revision B moves the notch's lower edge down to half the height, and its
# core edge with it. The rows of that band take no macro, clock buffer or
# received-path register now, and half of them under the notch are blocked
# so that few cells move then. We block every other row rather than set a
# density limit, because the global placer ignores such limits and the
# legalizer then drove the overflow up to a millimetre away.
set strip_bottom [snap [expr {$strip_y - $core_margin}] $row_height]
set strip_top [snap $core_notch_y $row_height]
for {set y $strip_bottom} {$y + $row_height <= $strip_top + 1e-3} {set y [expr {$y + 2 * $row_height}]} {
    create_blockage -region [list $core_notch_x $y $rows_right [expr {$y + $row_height}]]
}

# Pins
# Each group is spread evenly over its part of an edge, on the tracks of the
# layer across that edge, with the whole pin shape inside the die.
set pin_length 0.8
set pin_width 0.2
proc spread_pins {names layer edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set inset [expr {$::pin_length / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            south { set location [list [snap $along 0.48] $inset] }
            west { set location [list $inset [snap $along 0.42]] }
            notch { set location [list [snap $along 0.48] [expr {$::notch_y - $inset}]] }
        }
        if {$edge eq "west"} {
            set size [list $::pin_length $::pin_width]
        } else {
            set size [list $::pin_width $::pin_length]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set rx_pins [concat [bus rx_i 16] [bus rx_q 16] rx_valid]
spread_pins $rx_pins Metal2 notch [expr {$notch_x + 40.0}] [expr {$die_width - 40.0}]

set ref_pins [concat [bus ref_i 16] [bus ref_q 16] ref_valid]
set out_pins [concat [bus out_i 16] [bus out_q 16] out_valid]
spread_pins $ref_pins Metal3 west [expr {0.55 * $die_height}] [expr {0.85 * $die_height}]
spread_pins $out_pins Metal3 west [expr {0.20 * $die_height}] [expr {0.50 * $die_height}]

set south_pins [concat \
    reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] \
    reg_clk reg_rst_n scan_en test_mode [bus scan_in 8] [bus scan_out 8] rst_n clk]
spread_pins $south_pins Metal2 south 20.0 [expr {$correlator_west - $macro_gap}]

# Scan flops go in before the grid, which the swap would otherwise upset
source flow/scan.tcl
swap_scan_flops

source flow/pdn.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
