# Floorplan and scan targets of a placed DEF: openroad -exit scripts/check_floorplan.tcl with DEF_FILE set

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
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

# Outline
set vertices [[$block getDieAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [list [um [[$vertices get $i] getX]] [um [[$vertices get $i] getY]]]
    if {$point ni $points} {
        lappend points $point
    }
}
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set notch_x ""
foreach point $points {
    lassign $point x y
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
        set notch_x $x
        set notch_y $y
    }
}
if {[llength $points] != 6 || $notch_x eq ""} {
    fail "die is not an L with a notch: $points"
    exit 1
}
if {abs($width - 2.0 * $height) > 0.005 * $width} {
    fail "bounding box $width x $height is not twice as wide as tall"
}
if {abs($notch_x - 0.6 * $width) > 0.005 * $width || abs($notch_y - 0.6 * $height) > 0.005 * $height} {
    fail "notch corner at ($notch_x, $notch_y), not at 60% of each side"
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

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
if {$utilization < 50.0 || $utilization > 60.0} {
    fail [format "utilization over the L is %.1f%%, outside 50 to 60%%" $utilization]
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

# Revision B strip: about half of it under the notch blocked for placement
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
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [overlaps [$inst getBBox] {*}$strip]} {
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

# Routing layers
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
        foreach layer {TopMetal1 TopMetal2} {
            if {[$wire getLength [[ord::get_db_tech] findLayer $layer]] > 0} {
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
    if {$longest - $shortest > 2} {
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
