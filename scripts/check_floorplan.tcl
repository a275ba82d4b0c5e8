# Floorplan and scan targets of a placed or routed DEF (DEF_FILE), of revision B with REVISION=b and BASE_DEF_FILE

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision ni {base b}} {
    fail "REVISION is $revision, not base or b"
    exit 1
}
if {$revision eq "b" && ![info exists ::env(BASE_DEF_FILE)]} {
    fail "revision B is checked against the base, but BASE_DEF_FILE is not set"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    {*}[glob $sram_dir/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef]]
foreach lef $libraries {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The base's DEF goes into a database of its own, since read_def takes one design
if {$revision eq "b"} {
    set base_db [odb::dbDatabase_create]
    foreach lef $libraries {
        odb::read_lef $base_db $lef
    }
    set base_chip [odb::read_def [$base_db getTech] $::env(BASE_DEF_FILE)]
    if {$base_chip eq "NULL" || [$base_chip getBlock] eq "NULL"} {
        fail "base DEF $::env(BASE_DEF_FILE) could not be read"
        exit 1
    }
    set base_block [$base_chip getBlock]
}
proc um {value} {
    expr {$value / double($::dbu)}
}
# A flop by its pins, since the DEF comes without Liberty
proc is_flop {master} {
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}
proc overlaps {box x1 y1 x2 y2} {
    set tolerance 0.001
    expr {[um [$box xMax]] > $x1 + $tolerance && [um [$box xMin]] < $x2 - $tolerance
          && [um [$box yMax]] > $y1 + $tolerance && [um [$box yMin]] < $y2 - $tolerance}
}

# Die corners as x y pairs. OpenROAD returns the polygon's points as a vector
# object, the router as a list of pairs without the closing point.
proc die_corners {block} {
    set vertices [[$block getDieAreaPolygon] getPoints]
    if {[info commands $vertices] eq ""} {
        return $vertices
    }
    set corners {}
    for {set i 0} {$i < [$vertices size]} {incr i} {
        lappend corners [list [[$vertices get $i] getX] [[$vertices get $i] getY]]
    }
    return $corners
}

# Outline: bounding box, the notch's inner corner and the area of the L
proc outline {block what} {
    set points {}
    foreach vertex [die_corners $block] {
        set point [lmap value $vertex { um $value }]
        if {$point ni $points} {
            lappend points $point
        }
    }
    set width [tcl::mathfunc::max {*}[lmap point $points { lindex $point 0 }]]
    set height [tcl::mathfunc::max {*}[lmap point $points { lindex $point 1 }]]
    set corner {}
    foreach point $points {
        lassign $point x y
        if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
            set corner $point
        }
    }
    if {[llength $points] != 6 || $corner eq ""} {
        fail "$what is not an L with a notch: $points"
        exit 1
    }
    lassign $corner notch_x notch_y
    list $width $height $notch_x $notch_y [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
}

lassign [outline $block die] width height notch_x notch_y l_area
if {abs($width - 2.0 * $height) > 0.005 * $width} {
    fail "bounding box $width x $height is not twice as wide as tall"
}
set notch_share [expr {$revision eq "b" ? 0.5 : 0.6}]
if {abs($notch_x - 0.6 * $width) > 0.005 * $width || abs($notch_y - $notch_share * $height) > 0.005 * $height} {
    fail [format "notch corner at (%s, %s), not at 60%% of the width and %.0f%% of the height" $notch_x $notch_y [expr {100 * $notch_share}]]
}

# Revision B keeps the base's bounding box and the notch's west edge
if {$revision eq "b"} {
    lassign [outline $base_block "base die"] base_width base_height base_notch_x base_notch_y base_l_area
    if {abs($base_notch_y - 0.6 * $base_height) > 0.005 * $base_height} {
        fail "the base DEF's notch edge is at $base_notch_y, not at 60% of its height"
    }
    if {$width != $base_width || $height != $base_height || $notch_x != $base_notch_x} {
        fail "bounding box $width x $height with the notch from x $notch_x, against the base's $base_width x $base_height from x $base_notch_x"
    }
}

# The strip's lower edge as the floorplan draws it: half the height less the
# core margin, down to a row boundary
set rows_left $width
foreach row [$block getRows] {
    set rows_left [expr {min($rows_left, [um [[$row getBBox] xMin]])}]
    set row_height [um [[$row getBBox] dy]]
}
set core_margin $rows_left
set strip_bottom [expr {floor((0.5 * $height - $core_margin) / $row_height + 1e-6) * $row_height}]
set strip [list $notch_x $strip_bottom $width $notch_y]

# In revision B the strip lies outside the die, between half the height and
# the base's notch edge. Its lower edge is taken from the height and not from
# the outline, so that a DEF with the notch still at 0.6 H shows what it holds.
if {$revision eq "b"} {
    set strip [list $notch_x [expr {0.5 * $height}] $width $base_notch_y]
}

# Utilization over the L
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $notch_x $notch_y $width $height]} {
        fail "[$inst getName] lies in the notch"
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "L area %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" $l_area $cell_area $macro_area $utilization]
# The outline is sized so that the synthesized netlist fills 52% of the L;
# scan flops, tie cells and repair add about six points by placement.
# Revision B puts the same cells on an L that is smaller by the strip, so
# both bounds scale by the ratio of the two areas (1.05, which takes the 52%
# to 54.6%).
set scale [expr {$revision eq "b" ? $base_l_area / $l_area : 1.0}]
set lowest [expr {50.0 * $scale}]
set highest [expr {60.0 * $scale}]
if {$utilization < $lowest || $utilization > $highest} {
    fail [format "utilization over the L is %.1f%%, outside %.1f to %.1f%%" $utilization $lowest $highest]
}

# Macros
set south_row_west $width
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % 5 != 0} {
            fail "[$inst getName] is off the manufacturing grid"
        }
    }
    if {[overlaps $box {*}$strip]} {
        fail "[$inst getName] lies in the revision B strip"
    }
    switch -glob $master {
        *256x64* {
            if {$orient ne "R0" || [um [$box yMax]] < $height - 30.0 || [um [$box xMax]] > $notch_x} {
                fail "delay line [$inst getName] is not R0 against the north edge of the west leg"
            }
        }
        *256x32* {
            if {$orient ne "MX" || [um [$box yMin]] > 20.0} {
                fail "working array [$inst getName] is not MX along the south edge"
            }
            set south_row_west [expr {min($south_row_west, [um [$box xMin]])}]
        }
        *256x48* {
            if {$orient ne "R0" || [um [$box yMin]] < 200.0 || [um [$box yMin]] > 320.0} {
                fail "cross-spectrum bank [$inst getName] is not R0 above the butterfly channel"
            }
        }
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 7} {
    fail "[llength $macros] macros, not 7"
}

# Revision B strip: about half of it under the notch blocked for placement in
# the base, and no row in it in revision B
if {$revision eq "base"} {
    set strip_area [expr {($width - $core_margin - $notch_x) * ($notch_y - $core_margin - $strip_bottom)}]
    set blocked 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set x1 [expr {max([um [$box xMin]], $notch_x)}]
        set y1 [expr {max([um [$box yMin]], $strip_bottom)}]
        set x2 [expr {min([um [$box xMax]], $width)}]
        set y2 [expr {min([um [$box yMax]], $notch_y)}]
        if {$x2 <= $x1 || $y2 <= $y1} continue
        set density [$blockage getMaxDensity]
        set share [expr {$density > 0 ? (100.0 - $density) / 100.0 : 1.0}]
        set blocked [expr {$blocked + $share * ($x2 - $x1) * ($y2 - $y1)}]
    }
    set blocked_percent [expr {100.0 * $blocked / $strip_area}]
    puts [format "strip blocked for placement: %.0f%%" $blocked_percent]
    if {$blocked_percent < 40.0 || $blocked_percent > 60.0} {
        fail [format "the strip is %.0f%% blocked for placement, not about half" $blocked_percent]
    }
} else {
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$strip]} {
            fail "row [$row getName] lies in the strip"
        }
    }
}

# The first registers that the received stream reaches from its pins
proc first_registers {ports} {
    set block [ord::get_db_block]
    set nets [lmap port $ports { [$block findBTerm $port] getNet }]
    set seen {}
    set found {}
    for {set next 0} {$next < [llength $nets]} {incr next} {
        set net [lindex $nets $next]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop [$inst getMaster]] || [[$inst getMaster] isBlock]} {
                dict set found [$inst getName] $inst
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    dict values $found
}

set rx_ports [lmap bterm [$block getBTerms] { if {[string match rx_* [$bterm getName]]} { $bterm getName } else continue }]
foreach inst [first_registers $rx_ports] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] {*}$strip]} {
        fail "received-path register [$inst getName] lies in the strip"
    }
}

# Cells that drive a clock net: the nets that the DEF marks as clock, and
# those that the clock ports reach through buffers, inverters and clock gates
proc clock_drivers {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm reg_clk] getNet]]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    set seen {}
    set drivers {}
    for {set next 0} {$next < [llength $nets]} {incr next} {
        set net [lindex $nets $next]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                dict set drivers [$inst getName] 1
            } elseif {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                                                 || ([[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"))} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $drivers
}

# The base names its clock buffers; revision B takes every cell on a clock net
if {$revision eq "b"} {
    set clock_cells [clock_drivers]
}
foreach inst [$block getInsts] {
    set clock_cell [expr {$revision eq "b" ? [dict exists $clock_cells [$inst getName]] : [string match clkbuf* [$inst getName]]}]
    if {$clock_cell && [overlaps [$inst getBBox] {*}$strip]} {
        fail "clock buffer [$inst getName] lies in the strip"
    }
}

# Pins
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
            fail "supply pin $name on $layer"
        }
        continue
    }
    switch -glob $name {
        rx_* {
            set side [expr {abs($y2 - $notch_y) < 0.01 && $x1 >= $notch_x && $x2 <= $width}]
            set where "the notch's lower inner edge"
        }
        ref_* - out_* {
            set side [expr {$x1 == 0.0}]
            set where "the west edge"
        }
        default {
            set side [expr {$y1 == 0.0 && $x2 < $south_row_west}]
            set where "the south edge west of the correlator"
        }
    }
    if {!$side} {
        fail "pin $name at ($x1, $y1) is not on $where"
    }
    if {$layer ni {Metal2 Metal3}} {
        fail "signal pin $name on $layer"
    }
}

# Revision B against the base: every pin but the received ones keeps its
# shapes and layers, supplies included, and the received pins keep their order
proc pin_shapes {bterm} {
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    lsort $shapes
}
proc received_order {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[string match rx_* [$bterm getName]] && [llength [$bterm getBPins]]} {
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            lappend pins [list [$bterm getName] [expr {[$box xMin] + [$box xMax]}]]
        }
    }
    lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }
}

if {$revision eq "b"} {
    set kept 0
    set others 0
    foreach base_bterm [$base_block getBTerms] {
        set name [$base_bterm getName]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "pin $name of the base is missing"
            continue
        }
        if {[string match rx_* $name]} continue
        incr others
        if {[pin_shapes $bterm] eq [pin_shapes $base_bterm]} {
            incr kept
        } else {
            fail "pin $name at [pin_shapes $bterm], the base has it at [pin_shapes $base_bterm]"
        }
    }
    if {[llength [$block getBTerms]] != [llength [$base_block getBTerms]]} {
        fail "[llength [$block getBTerms]] pins, the base has [llength [$base_block getBTerms]]"
    }
    set order [received_order $block]
    set base_order [received_order $base_block]
    if {$order ne $base_order || [llength $order] != 33} {
        set first 0
        while {$first < [llength $order] && [lindex $order $first] eq [lindex $base_order $first]} {
            incr first
        }
        fail "received pin [expr {$first + 1}] from the west is [lindex $order $first], the base has [lindex $base_order $first] there ([llength $order] pins, the base [llength $base_order])"
    }
    puts "pins against the base: $kept of $others unmoved, [llength $order] received pins compared in order"
}

# Routing layers
proc wire_layers {decoder wire} {
    set layers {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            dict set layers [[$decoder getLayer] getName] 1
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            dict set layers [[[$decoder getVia] getTopLayer] getName] 1
        }
    }
    dict keys $layers
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {[$sbox isVia]} continue
            if {[$layer getName] eq "TopMetal2"} {
                fail "[$net getName] has a shape on TopMetal2"
            }
            if {[$layer getName] eq "TopMetal1" && [um [$sbox xMax]] > $notch_x && [um [$sbox yMax]] > $strip_bottom + 0.01} {
                fail "[$net getName] TopMetal1 strap at x [um [$sbox xMin]] reaches into the strip"
            }
            if {[overlaps $sbox $notch_x $notch_y $width $height]} {
                fail "[$net getName] has a shape in the notch"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $decoder $wire] {
            if {$layer in {TopMetal1 TopMetal2}} {
                fail "signal net [$net getName] is routed on $layer"
            }
        }
    }
}

# Routing layers that the flow sets: signals on Metal5 at most
foreach script [glob flow/*.tcl] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach {line layers} [regexp -all -inline -line {set_routing_layers\s+-signal\s+(\S+)} $text] {
        if {![regexp {^Metal[1-5]-Metal[1-5]$} $layers]} {
            fail "$script routes signals on $layers"
        }
    }
}

# Scan chains
proc clock_root {inst} {
    set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# Loads of a net, looking through the buffers and inverter pairs that repair
# put on it
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set reached_out 0
    while {1} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set reached_out 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [dict exists $chained [$next getName]]} break
        lappend flops $next
        dict set chained [$next getName] $chain
        set net [[$next findITerm Q] getNet]
    }
    if {[llength $flops] == 0 || !$reached_out} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        continue
    }
    set clocks [lsort -unique [lmap flop $flops { clock_root $flop }]]
    set expected [expr {$chain == 7 ? "reg_clk" : "clk"}]
    if {$clocks ne $expected} {
        fail "chain $chain holds flops of $clocks, not $expected alone"
    }
    set last [lindex $flops end]
    set data_net [[$last findITerm D] getNet]
    foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set driver_master [[$driver getMaster] getName]
            if {[string match sg13g2_tie* $driver_master]
                || ([is_flop [$driver getMaster]] && [clock_root $driver] ne $expected)} {
                fail "chain $chain ends on [$last getName], a synchronizer's first stage"
            }
        }
    }
    if {$chain < 7} {
        lappend lengths [llength $flops]
    }
    puts "chain $chain: [llength $flops] flops on $clocks"
}
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && [$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
        fail "scan flop [$inst getName] is in no chain"
    }
    if {[is_flop [$inst getMaster]] && [$inst findITerm SCD] eq "NULL" && [$inst findITerm RESET_B] ne "NULL"} {
        fail "flop [$inst getName] has no scan input"
    }
}
if {[llength $lengths] == 7} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    # Release 1.1's patch puts its sixteen flops into the one chain that
    # passes nearest to them
    if {$longest - $shortest > 18} {
        fail "core clock chains range from $shortest to $longest flops"
    }
}

# Scan enable tree: every scan flop behind buffers of fanout 8 at most
set nets [list [[$block findBTerm scan_en] getNet]]
set enabled 0
set widest 0
for {set next 0} {$next < [llength $nets]} {incr next} {
    set fanout 0
    foreach iterm [[lindex $nets $next] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE" && [is_flop [$inst getMaster]]} {
            incr enabled
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "scan_en: $enabled scan flops behind [expr {[llength $nets] - 1}] tree cells, fanout at most $widest"
if {$enabled != [dict size $chained] || $widest > 8} {
    fail "scan_en reaches $enabled of [dict size $chained] scan flops with a fanout of up to $widest"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
