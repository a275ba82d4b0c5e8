# Skew and insertion delay at the registers, per clock and corner, of STAGE in the mode of SDC_FILE,
# on sign-off's parasitics where PARASITICS_DIR names them

source flow/setup.tcl
set ::clock_tree_built 1
read_stage $::env(STAGE)
set mode [file rootname [file tail $::env(SDC_FILE)]]
set block [ord::get_db_block]

if {[info exists ::env(PARASITICS_DIR)]} {
    # Sign-off's own parasitics, one file a corner
    read_spef -corner slow $::env(PARASITICS_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(PARASITICS_DIR)/fast_1p32V_m40C.spef
} elseif {[string match 5_* $::env(STAGE)] || [string match 6_* $::env(STAGE)]} {
    extract_wires $results/$::env(STAGE)_clock_report.spef
} else {
    estimate_parasitics -placement
}

# Rising-edge arrival at a pin, midway between early and late
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text all early late]} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

set failures 0
foreach clock {clk reg_clk} {
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    foreach corner {slow fast} {
        set register_times {}
        set macro_times {}
        foreach pin $pins {
            set time [arrival $pin $clock $corner]
            if {$time eq ""} continue
            if {![get_property [$pin instance] is_macro]} {
                lappend register_times $time
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set time [arrival [get_pins [$inst getName]/A_CLK] $clock $corner]
            if {$time ne ""} {
                dict set macro_times [$inst getName] $time
            }
        }
        if {![llength $register_times]} {
            puts "FAIL: no register of $clock has an arrival at $corner"
            incr failures
            continue
        }
        set least [tcl::mathfunc::min {*}$register_times]
        set most [tcl::mathfunc::max {*}$register_times]
        set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
        puts [format "Clock report %s %s %s: %d registers, insertion %.3f min %.3f mean %.3f max, skew %.3f ns" \
            $mode $clock $corner [llength $register_times] $least $mean $most [expr {$most - $least}]]
        dict for {name time} $macro_times {
            puts [format "Clock report %s %s %s: %s at %.3f, %.3f ns ahead of the mean" \
                $mode $clock $corner $name $time [expr {$mean - $time}]]
        }
    }
}

# Flops behind a clock gate: each flop's clock is traced back through the
# tree's buffers to a gate or to the clock port
proc behind_gate {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_*lgcp* [$master getName]]} {
            return 1
        }
        if {![string match sg13g2_buf_* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set flops 0
set gated 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_*lgcp* [$master getName]]} {
        incr gates
        continue
    }
    if {![$master isSequential] || [$master isBlock] || ![string match sg13g2_*df* [$master getName]]} continue
    incr flops
    incr gated [behind_gate $inst]
}
puts [format "Clock report %s: %d of %d flops behind %d clock gates (%.1f%%)" \
    $mode $gated $flops $gates [expr {100.0 * $gated / max($flops, 1)}]]

# Setup slack of each SRAM's read and write paths at the slow corner, which
# the SRAMs' early clock serves
dict for {name slacks} [sram_slacks] {
    if {"" in $slacks} {
        puts "FAIL: no read or write path of $name"
        incr failures
        continue
    }
    puts [format "Clock report %s SRAM %s: read slack %.3f ns, write slack %.3f ns" $mode $name {*}$slacks]
}

# Fanout and strip of the clock nets
set strip_bottom 1e12
set strip_top -1e12
set strip_west 1e12
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box dy] > $row_height} continue
    set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
    set strip_top [expr {max($strip_top, [$box yMax])}]
    set strip_west [expr {min($strip_west, [$box xMin])}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $strip_west && [$box yMin] >= $strip_bottom} {
        set strip_top [expr {max($strip_top, [$box yMax])}]
    }
}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 8} {
        puts "FAIL: clock net [$net getName] drives $loads pins"
        incr failures
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    if {[$box xMax] > $strip_west && [$box yMax] > $strip_bottom && [$box yMin] < $strip_top} {
        puts "FAIL: clock cell [[$driver getInst] getName] lies in the revision B strip"
        incr failures
    }
}
puts "Clock report $mode: $clock_nets clock nets, $failures faults"
if {$failures} {
    exit 1
}
