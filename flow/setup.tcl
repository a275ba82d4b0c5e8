# Libraries, corners and wire values shared by every stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}
set results $::env(RESULTS_DIR)
set_thread_count $::env(FLOW_THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Cells that no step may add
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn* sg13g2_einvn*}

# Tracks on the cells' grid, 0.48 across and 0.42 along the rows
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# First flops behind the input ports
# Each data input reaches its first flop through its port buffer, and
# perhaps a gate, with no minimum delay outside the block. Sign-off met the
# shortest of these paths (scan_in and rx_i) by little more than the
# repair's 0.03 ns, so those flops' clock pins get 0.08 ns more hold
# uncertainty and the repair keeps that much more in hand.
proc input_port_flops {} {
    set block [ord::get_db_block]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in {clk reg_clk rst_n reg_rst_n scan_en test_mode}} continue
        set nets [list [$bterm getNet]]
        for {set next 0} {$next < [llength $nets]} {incr next} {
            foreach iterm [[lindex $nets $next] getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[[$inst getMaster] isSequential]} {
                    dict set pins [$inst getName] 1
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [lmap name [dict keys $pins] { get_pins $name/CLK }]
}

# Clock pins of the flops behind a clock gate
# A gated tree ends later than the free one by up to about 0.15 ns at the
# fast corner, and scan hops from free flops into gated ones are direct, so
# these pins get more hold uncertainty than the rest while the flow repairs.
proc gated_flop_clock_pins {} {
    set names [dict create]
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
        set nets [list [[$gate findITerm GCLK] getNet]]
        for {set next 0} {$next < [llength $nets]} {incr next} {
            set net [lindex $nets $next]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match sg13g2_buf_* [$master getName]]} {
                    lappend nets [[$inst getFirstOutput] getNet]
                } elseif {[$master isSequential] && ![$master isBlock]} {
                    dict set names [$inst getName] 1
                }
            }
        }
    }
    return [lmap name [dict keys $names] { get_pins $name/CLK }]
}

# Worst setup slack of each SRAM's read and write paths, by instance name; a
# side with no path reads as an empty string
proc sram_slacks {} {
    set slacks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set read [find_timing_paths -from [get_pins $name/A_DOUT*] -path_delay max -group_path_count 1]
        set write [find_timing_paths -to [get_pins "$name/A_DIN* $name/A_ADDR* $name/A_WEN $name/A_MEN $name/A_REN"] \
            -path_delay max -group_path_count 1]
        dict set slacks $name [lmap path [list $read $write] {
            expr {[llength $path] ? [get_property [lindex $path 0] slack] : ""}
        }]
    }
    return $slacks
}

proc read_stage {name} {
    read_db $::results/$name.odb
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
}

# Extraction of routed wires
# Resistance comes from the technology LEF: the extraction rules alone give
# the kit's vias a tenth of their resistance, and long nets round the SRAM
# rows then read up to half of their delay against sign-off.
# The kit's rules are nominal. Sign-off times the slow corner on their
# capacitance times 1.12 and the fast one on 0.88 of it, so each corner here
# reads a copy of the extraction with that capacitance unit: with the nominal
# file at both corners, the 1.2 layouts read 0.05 to 0.15 ns more setup slack
# than sign-off found, the most on paths from the deep end of the tree.
set wire_capacitance_factors {slow 1.12 fast 0.88}
proc extract_wires {spef} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -lef_res
    write_spef $spef
    foreach {corner factor} $::wire_capacitance_factors {
        set copy [file rootname $spef]_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $copy
        if {[catch {exec grep -c "^\\*C_UNIT $factor PF\$" $copy} count] || $count != 1} {
            error "extract_wires: no capacitance unit of $factor in $copy"
        }
        read_spef -corner $corner $copy
    }
}

# Pins on the notch edge
# The database blocks the L's bounding box outside the die on every layer,
# and the router reads a pin that ends on the notch edge as a short to that
# blockage. On each layer with such pins the blockage steps back by the
# layer's spacing around each pin, and only there, so that no wire can reach
# past the edge.
proc clear_notch_pins {} {
    set block [ord::get_db_block]
    set obstructions [lsearch -all -inline -not [lmap obstruction [$block getObstructions] {
        expr {[$obstruction isSystemReserved] ? $obstruction : ""}
    }] ""]
    set cleared 0
    foreach obstruction $obstructions {
        set area [$obstruction getBBox]
        set layer [$area getTechLayer]
        set pins {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]
                        || [$box yMax] < [$area yMin] || [$box yMin] > [$area yMax]} continue
                    if {[$box yMax] != [$area yMin] || [$box xMin] < [$area xMin] || [$box xMax] > [$area xMax]} {
                        error "pin [$bterm getName] meets the blockage outside the die other than on its lower edge"
                    }
                    lappend pins [list [$box xMin] [$box xMax]]
                }
            }
        }
        if {$pins eq {}} continue
        set space [$layer getSpacing]
        set left [$area xMin]
        set bottom [$area yMin]
        set right [$area xMax]
        set top [$area yMax]
        odb::dbObstruction_destroy $obstruction
        set pieces [list [list $left [expr {$bottom + $space}] $right $top]]
        set x $left
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin pin_left pin_right
            if {$pin_left - $space > $x} {
                lappend pieces [list $x $bottom [expr {$pin_left - $space}] [expr {$bottom + $space}]]
            }
            set x [expr {$pin_right + $space}]
        }
        if {$x < $right} {
            lappend pieces [list $x $bottom $right [expr {$bottom + $space}]]
        }
        foreach piece $pieces {
            [odb::dbObstruction_create $block $layer {*}$piece] setIsSystemReserved 1
        }
        incr cleared [llength $pins]
        puts "Notch: [llength $pins] pins cleared on [$layer getName]"
    }
    return $cleared
}
