# Scan: swap the flops for their scan twins, then stitch eight chains by location

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chain_count 8

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Each flop is replaced by a scan flop of the same drive, under the same
# name and on the same nets. Its scan input loops back to its own output
# until the chains are stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $::scan_twins [$master getName]]} continue
        set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        if {![dict exists $nets Q]} {
            dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
            [$scan_flop findITerm Q] connect [dict get $nets Q]
        }
        [$scan_flop findITerm SCE] connect $enable
        [$scan_flop findITerm SCD] connect [dict get $nets Q]
        if {$status ne "NONE"} {
            $scan_flop setLocation {*}$location
            $scan_flop setOrient $orient
            $scan_flop setPlacementStatus $status
        }
        incr swapped
    }
    puts "Scan: swapped $swapped flops"
}

# The first stage of a synchronizer, or a flop that loads a constant, must
# not end a chain, because the scan output would then carry an asynchronous
# capture straight to the pin.
proc ends_chain_badly {inst clock} {
    set starts [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat]
    if {[llength $starts] == 0} {
        return 1
    }
    foreach start $starts {
        set name [get_full_name $start]
        if {$name in {rst_n reg_rst_n}} {
            return 1
        }
        set owner [$start instance]
        if {$owner ne "NULL" && [dict exists $::scan_domain [get_full_name $owner]]} {
            if {[dict get $::scan_domain [get_full_name $owner]] ne $clock} {
                return 1
            }
        }
    }
    return 0
}

# Flops in serpentine order: bands of fixed height, west to east in even
# bands and back in odd ones.
proc serpentine {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc stitch_chain {index clock order} {
    set block [ord::get_db_block]

    # Move a badly ending flop to the front of the chain
    set tries 0
    while {[ends_chain_badly [lindex $order end] $clock]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        if {[incr tries] > 32} {
            error "scan chain $index: no flop can end it"
        }
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach flop $order {
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # The scan output was tied low until now
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    $out_port connect $previous
    puts "Scan: chain $index has [llength $order] flops on $clock"
}

proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[dict exists $::scan_twins_of [[$inst getMaster] getName]]} {
            lappend flops $inst
            dict set ::scan_domain [$inst getName] $clock
        }
    }
    return $flops
}

# Chain 7 takes the register port's clock alone; the other seven share the
# core clock's flops in strips of equal count from west to east.
proc stitch_scan_chains {} {
    set ::scan_domain {}
    set core_flops [domain_flops clk]
    set port_flops [domain_flops reg_clk]
    set chains [expr {$::scan_chain_count - 1}]
    set band_height [expr {30 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

    set by_x [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]
    set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
    set total [llength $by_x]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        stitch_chain $chain clk [serpentine [lrange $by_x $first $last] $band_height]
    }
    stitch_chain $chains reg_clk [serpentine $port_flops $band_height]
}

set scan_twins_of {}
foreach {plain twin} $scan_twins {
    dict set scan_twins_of $twin $plain
}
