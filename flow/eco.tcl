# Revision B: the notch's lower edge drops to half the height, on the routed base

source flow/setup.tcl
set ::clock_tree_built 1
set base $::env(BASE_DIR)
read_db $base/6_final.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline
# The same numbers as the base's floorplan, with the notch's lower edge at
# half the height instead of 0.6 of it.
set die_width 2360.0
set die_height [expr {$die_width / 2.0}]
set notch_x [expr {0.6 * $die_width}]
set old_notch_y [expr {0.6 * $die_height}]
set notch_y [expr {0.5 * $die_height}]
set core_margin 10.0
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row dy] / double($dbu)}]
set site_width 0.48
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
set strip_bottom [expr {floor($core_notch_y / $row_height + 1e-6) * $row_height}]
set strip_top [expr {$old_notch_y - $core_margin}]

proc dbu {value} {
    expr {round($value * $::dbu)}
}
proc is_fill {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}
proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return [$iterm getNet]
        }
    }
    return ""
}
proc clock_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
            return [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
    }
    return ""
}

# The base as it stands, for the report
set base_places [dict create]
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    dict set base_places [$inst getName] [list {*}$location [$inst getOrient] [[$inst getMaster] getName] [clock_net_of $inst]]
}
set base_pins [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend base_pins [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Strip contents
# Every cell that overlaps the strip's rows leaves them: fill cells are
# removed, the rest are legalized below the strip. The base kept macros out
# of the strip, and we stop if one is there all the same. Its clock cells
# were kept out of the blocked rows only, which end one row short of the
# notch, so a few clock cells in that last row move too.
set strip_cells {}
set strip_fill {}
set strip_clock_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= [dbu $core_notch_x] || [$box yMax] <= [dbu $strip_bottom] || [$box yMin] >= [dbu $strip_top]} continue
    if {[[$inst getMaster] isBlock]} {
        error "macro [$inst getName] lies in the strip"
    }
    if {[clock_driver $inst] ne ""} {
        lappend strip_clock_cells $inst
    }
    if {[is_fill $inst]} {
        lappend strip_fill $inst
    } else {
        lappend strip_cells $inst
    }
}
puts "Strip: [llength $strip_cells] cells to move, [llength $strip_clock_cells] of them clock cells, [llength $strip_fill] fill cells"
foreach inst $strip_fill {
    odb::dbInst_destroy $inst
}

# The base's blockages of every other strip row lie outside the new die
foreach blockage [$block getBlockages] {
    if {[$blockage isSystemReserved]} continue
    set box [$blockage getBBox]
    if {[$box yMin] >= [dbu $strip_bottom] && [$box yMax] <= [dbu $strip_top] + 1} {
        odb::dbBlockage_destroy $blockage
    }
}

# New outline and rows
# The rows come out on the base's grid; only those of the strip end at the
# west leg's core edge now. The macros' halos cut them as in the base.
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] $core_margin \
    [expr {$die_width - $core_margin}] $core_notch_y \
    $core_notch_x $core_notch_y \
    $core_notch_x [expr {$die_height - $core_margin}] \
    $core_margin [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site CoreSite
cut_rows -halo_width_x 20.0 -halo_width_y 20.0
make_routing_tracks

# The row that straddles the new core edge under the notch comes out whole,
# two microns above that edge, so it ends at the west leg like the rows above.
set row_end 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [dbu $core_notch_y] && [$box xMax] <= [dbu $core_notch_x]} {
        set row_end [expr {max($row_end, [$box xMax])}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $core_notch_y] || [$box xMax] <= $row_end} continue
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr {($row_end - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
}

# Supply
# The strip's feed (Metal5 and Metal4 straps and their vias) was built as
# wires of its own, and goes whole. The Metal1 rails of the strip's rows end
# where the rows now end.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set in_strip 1
        foreach sbox [$swire getWires] {
            if {[$sbox yMin] < [dbu $strip_bottom] - [dbu 1.0] || [$sbox yMax] > [dbu $strip_top] + [dbu 1.0]} {
                set in_strip 0
                break
            }
        }
        if {$in_strip} {
            odb::dbSWire_destroy $swire
            continue
        }
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox xMax] <= $row_end} continue
            if {[$sbox yMin] + [$sbox yMax] <= 2 * [dbu $strip_bottom] + 2} continue
            if {[[$sbox getTechLayer] getName] ne "Metal1" || [$sbox getWireShapeType] ne "FOLLOWPIN"} {
                error "supply shape on [[$sbox getTechLayer] getName] reaches into the strip"
            }
            set layer [$sbox getTechLayer]
            set left [$sbox xMin]
            set bottom [$sbox yMin]
            set top [$sbox yMax]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $layer $left $bottom $row_end $top FOLLOWPIN
        }
    }
}

# Received pins
# Each keeps its x and layer and moves down to the new edge, so the order
# along the edge stays as it was.
set moved_pins {}
foreach bterm [$block getBTerms] {
    if {![string match rx_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set left [$box xMin]
            set right [$box xMax]
            set height [$box dy]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer $left [expr {[dbu $notch_y] - $height}] $right [dbu $notch_y]
        }
    }
    lappend moved_pins $bterm
}
clear_notch_pins

# Nets to reroute
# Those of the moved pins and cells, and every net with a wire in the band
# that left the die or within a micron of its new edge.
proc wire_in_box {wire x1 y1 x2 y2} {
    set box [$wire getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
            return 1
        }
    }
    return 0
}

set touched [dict create]
foreach bterm $moved_pins {
    dict set touched [[$bterm getNet] getName] [$bterm getNet]
}
foreach inst $strip_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set band [list [dbu [expr {$notch_x - 1.0}]] [dbu [expr {$notch_y - 1.0}]] [dbu $die_width] [dbu $old_notch_y]]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_box $wire {*}$band]} {
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Nets to reroute: [dict size $touched]"

# Fill
# Fill covers every free site, so we take it all out while cells move, and
# afterwards put each fill cell of the base back, under its name and in its
# place, wherever no cell has come to lie. New fill closes the other gaps.
set base_fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend base_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

proc remove_fill {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc restore_fill {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y spans} $taken {
        dict set taken $y [lsort -integer -index 0 $spans]
    }
    set restored 0
    foreach fill $::base_fill {
        lassign $fill name master_name x y orient
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        if {[dict exists $taken $y]} {
            set spans [dict get $taken $y]
            set index [lsearch -integer -index 0 -bisect $spans [expr {$right - 1}]]
            if {$index >= 0 && [lindex $spans $index 1] > $x && [lindex $spans $index 0] < $right} continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    return $restored
}

proc fill_and_route {prefix} {
    puts "Fill: [restore_fill] of [llength $::base_fill] fill cells of the base back in place"
    filler_placement -prefix $prefix {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $::results/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    check_antennas
    extract_wires $::results/5_route.spef
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

remove_fill

# Legalization
# Every other cell is locked, so only the strip's cells move. They start
# where the strip, folded down about its lower edge and pressed to half its
# height, puts them: into the band that held the received path's first
# registers, which is nearly empty, and the rows below it. So they lie below
# the strip much as they lay in it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -start_incremental

proc legalize {movable max_displacement} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# The region that held the received path's first registers under the strip
# has done its work: those registers stay where they are, locked like the
# rest, and the strip's cells may now use its free sites.
foreach region [$block getRegions] {
    if {[$region getName] eq "rx_capture"} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

set movable [dict create]
foreach inst $strip_cells {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[dbu $strip_bottom] - ([$box yMax] - [dbu $strip_bottom]) / 2}]
    dict set movable [$inst getName] 1
}
# Folded down, a cone of the aligner that crossed the 1.2 base's strip came
# out 0.9 ns slower than in the base, more than sizing and buffering won
# back. So the strip's cells are placed again from their folded places, by
# wire length, with every other cell locked, before they are legalized; the
# cone then lost about 0.4 ns after repair, which the base's skew on the
# aligner's results (flow/cts.tcl) makes up.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -density 0.7
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
legalize $movable {400 100}
global_route -end_incremental

fill_and_route ECO_FILL_

# Repair on the extracted wires
# The strip's cells now lie up to a few hundred microns from their fan-in,
# and the multipliers of the MAC array that crossed the strip are split. We
# repair what misses by sizing up and buffering alone. The repair legalizes
# the cells that it sizes up and pushes neighbours aside (it moved one of the
# aligner's skew buffers by two rows), so the clock tree's cells are fixed
# while it runs and the base's tree stays as it is; afterwards only new and
# resized cells are legalized, with every other cell locked. The extraction
# reads each corner's capacitance as sign-off does (flow/setup.tcl), and a
# round aims 0.35 ns beyond zero: revision B's setup margin of 0.278 ns
# (specification, Power) and 0.07 ns for what still differs between this
# extraction and sign-off's.
set routed_margin 0.35

proc changed_cells {} {
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        if {![dict exists $::base_places $name] || [lindex [dict get $::base_places $name] 3] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    return $changed
}

# A moved cell can now drive a wire up to a few hundred microns long with the
# drive strength that its short net had. Where such a driver is on a path
# that misses the margin and its output slews over 0.25 ns, it takes the next
# drive strength of its cell, or a buffer beside it where the cell has none;
# the repair, held by its own costs, leaves many of them as they are.
proc size_up_slow_drivers {nets margin} {
    set db [ord::get_db]
    set sized 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        if {[get_property $pin slack_max] >= $margin || [get_property $pin slew_max] < 0.25} continue
        if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family strength]} continue
        set stronger_master ""
        foreach stronger {2 4 8} {
            if {$stronger > $strength && [$db findMaster ${family}_$stronger] ne "NULL"} {
                set stronger_master ${family}_$stronger
                break
            }
        }
        if {$stronger_master ne ""} {
            replace_cell [$inst getName] $stronger_master
        } elseif {![$net isDoNotTouch]} {
            lassign [$inst getLocation] x y
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
                -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
                -buffer_name eco_drive -net_name eco_drive
        } else {
            continue
        }
        incr sized
    }
    return $sized
}

# Fixes (FIRM) the clock tree's cells and returns them
proc fix_clock_cells {} {
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [clock_driver $inst] ne ""} {
            $inst setPlacementStatus FIRM
            lappend fixed $inst
        }
    }
    puts "Clock cells fixed during the repair: [llength $fixed]"
    return $fixed
}

proc repair_round {round margin} {
    set before [changed_cells]
    remove_fill
    global_route -start_incremental
    puts "Routed repair, round $round: [size_up_slow_drivers [dict values $::touched] $margin] drivers sized up or buffered"
    set clock_cells [fix_clock_cells]
    repair_design
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_size_down -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -sequence sizeup,buffer
    repair_timing -hold -hold_margin 0.03
    foreach inst $clock_cells {
        $inst setPlacementStatus PLACED
    }
    set fresh [dict create]
    dict for {name inst} [changed_cells] {
        if {![dict exists $before $name]} {
            dict set fresh $name $inst
        }
    }
    puts "Routed repair, round $round: [dict size $fresh] new or resized cells"
    legalize $fresh {40 10}
    foreach inst [dict values $fresh] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    fill_and_route ECO_FILL_${round}_
}

for {set round 1} {$round <= 2} {incr round} {
    if {[worst_slack -max] >= $routed_margin} break
    repair_round $round $routed_margin
}

# Pin and moved-instance report
# Positions are lower-left corners in microns. An instance of the base counts
# as moved when its place changed or it was removed; fill cells that went
# back under their own name and place did not move.
proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}
set report [open $results/eco_report.txt w]
puts $report "Revision B pin and moved-instance report, written by flow/eco.tcl"
puts $report "Base: $base/6_final.odb. Positions are lower-left corners in um.\n"

set counts [dict create all 0 fill 0 moved 0 moved_fill 0 removed 0 removed_fill 0 registers 0]
set moved_lines {}
set removed_lines {}
dict for {name place} $base_places {
    lassign $place x y orient master leaf
    set fill [string match sg13g2_fill_* $master]
    dict incr counts all
    if {$fill} {
        dict incr counts fill
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict incr counts removed
        if {$fill} {
            dict incr counts removed_fill
        }
        lappend removed_lines [format "%-60s %-22s %10s %10s" $name $master [um $x] [um $y]]
        continue
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x == $x && $new_y == $y} continue
    dict incr counts moved
    if {$fill} {
        dict incr counts moved_fill
    }
    set new_leaf ""
    if {[[$inst getMaster] isSequential]} {
        dict incr counts registers
        set new_leaf [clock_net_of $inst]
    }
    lappend moved_lines [format "%-60s %-22s %10s %10s %10s %10s %s %s" $name [[$inst getMaster] getName] \
        [um $x] [um $y] [um $new_x] [um $new_y] $leaf $new_leaf]
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]]} {
        incr added
    }
}
set all [dict get $counts all]
set cells [expr {$all - [dict get $counts fill]}]
set changed_all [expr {[dict get $counts moved] + [dict get $counts removed]}]
set changed_cells [expr {$changed_all - [dict get $counts moved_fill] - [dict get $counts removed_fill]}]
puts $report "Summary"
puts $report [format "  Base instances: %d, of which %d fill cells and %d other cells (the flow places no tap cells)" $all [dict get $counts fill] $cells]
puts $report [format "  Moved: %d (%d registers), removed: %d (%d fill cells), added: %d" \
    [dict get $counts moved] [dict get $counts registers] [dict get $counts removed] [dict get $counts removed_fill] $added]
puts $report [format "  Moved share, every instance: %d of %d = %.2f%% (limit 15%%)" $changed_all $all [expr {100.0 * $changed_all / $all}]]
puts $report [format "  Moved share, without fill: %d of %d = %.2f%% (limit 15%%)" $changed_cells $cells [expr {100.0 * $changed_cells / $cells}]]

puts $report "\nPins: name, layer, old x y, new x y"
dict for {name shapes} $base_pins {
    set bterm [$block findBTerm $name]
    set index 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [lindex $shapes $index] layer old_x old_y
            set mark [expr {$old_x == [$box xMin] && $old_y == [$box yMin] ? "" : "moved"}]
            puts $report [format "%-16s %-10s %10s %10s %10s %10s %s" $name $layer [um $old_x] [um $old_y] [um [$box xMin]] [um [$box yMin]] $mark]
            incr index
        }
    }
}

puts $report "\nMoved instances: name, cell, old x y, new x y, clock leaf before and after (registers)"
puts $report [join [lsort $moved_lines] "\n"]
puts $report "\nRemoved instances: name, cell, old x y"
puts $report [join [lsort $removed_lines] "\n"]
close $report
puts [format "Moved share: %.2f%% of every instance, %.2f%% without fill" \
    [expr {100.0 * $changed_all / $all}] [expr {100.0 * $changed_cells / $cells}]]

write_db $results/5_route.odb
