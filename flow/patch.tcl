# Release 1.1: the functional patch on the routed 1.0 base

source flow/setup.tcl
source flow/scan.tcl
set ::clock_tree_built 1
set base $::env(BASE_DIR)
read_db $base/6_final.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_fanout 8
set hold_margin 0.15

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}
proc is_fill {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Slack of the base
# The base's own extraction, read corner by corner as sign-off does
# and in shift mode by turning the scan enable and test mode on
proc shift_mode {on} {
    set_case_analysis $on [get_ports scan_en]
    set_case_analysis $on [get_ports test_mode]
}
proc corner_slacks {} {
    set slacks {}
    foreach mode {0 1} {
        shift_mode $mode
        foreach corner {slow fast} {
            lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
        }
    }
    shift_mode 0
    return $slacks
}
read_spef $base/6_final.spef
set slack_before [corner_slacks]

# Hold endpoints near the limit, by pin, in both modes at the fast corner
proc hold_endpoints {limit} {
    set slacks [dict create]
    foreach mode {0 1} {
        shift_mode $mode
        foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000 \
                -endpoint_path_count 1 -corner fast] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
    }
    shift_mode 0
    return $slacks
}
set hold_target 0.112
set base_hold [hold_endpoints 0.3]
# The patch's signal wires stay below Metal5, where the clock tree's long
# segments run: a new wire beside the trunk on Metal5 put 1.8 fF on it and
# delayed the launch of the base's worst path by 2 ps
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0
global_route -start_incremental

# The base as it stands
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$wire getLength] [$wire length]
}
set base_wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set base_wires [$net getName] [wire_signature $net]
    }
}

# The patch
set adds {}
set rewires {}
set removes {}
set eco_file [open $::env(ECO_FILE)]
foreach line [split [read $eco_file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq {} || [string index [lindex $words 0] 0] eq "#"} continue
    switch [lindex $words 0] {
        add {
            lappend adds [lrange $words 1 end]
        }
        rewire {
            lappend rewires [lrange $words 1 end]
        }
        remove {
            lappend removes [list [lindex $words 1] [lindex $words 2] [lrange $words 3 end]]
        }
        default {
            error "patch: unknown line '$line'"
        }
    }
}
close $eco_file
puts "Patch: [llength $adds] cells to add, [llength $rewires] pins to rewire, [llength $removes] cells to remove"

proc find_iterm {path} {
    set slash [string last / $path]
    set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "patch: no instance for $path in the base"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "patch: no pin $path in the base"
    }
    return $iterm
}

# References to the base are read before any edit. A clock, reset or scan
# enable net that the patch names by one of its loads is a tree net: the new
# pin joins the net of the same tree nearest to the cell, later.
set new_nets [dict create]
set base_refs [dict create]
proc resolve {ref} {
    set kind [lindex [split $ref :] 0]
    set name [string range $ref [expr {[string length $kind] + 1}] end]
    switch $kind {
        n {
            if {![dict exists $::new_nets $name]} {
                if {[$::block findNet $name] ne "NULL"} {
                    error "patch: net $name is in the base already"
                }
                dict set ::new_nets $name [odb::dbNet_create $::block $name]
            }
            return [list net [dict get $::new_nets $name]]
        }
        q {
            set net [[find_iterm $name] getNet]
        }
        in {
            set iterm [find_iterm $name]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "patch: $name is unconnected in the base"
            }
            if {[[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCE}} {
                return [list tree $net]
            }
            return [list net $net]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "patch: no port $name"
            }
            set net [$bterm getNet]
        }
        default {
            error "patch: unknown reference $ref"
        }
    }
    if {$net eq "NULL"} {
        error "patch: $ref is unconnected in the base"
    }
    return [list net $net]
}

foreach add $adds {
    foreach pin [lrange $add 2 end] {
        set ref [lindex [split $pin =] 1]
        dict set base_refs $ref [resolve $ref]
    }
}
foreach rewire $rewires {
    set ref [lindex $rewire 2]
    dict set base_refs $ref [resolve $ref]
}

# New cells
# A new flop becomes its scan twin at once, as the base's flops did after
# the floorplan; its scan pins are joined with the chain below.
set new_cells {}
set new_flops {}
set tree_pins {}
set touched [dict create]
foreach add $adds {
    lassign $add name master_name
    if {[dict exists $scan_twins $master_name]} {
        set master_name [dict get $scan_twins $master_name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "patch: cannot add $name as $master_name"
    }
    # The database holds bit indices escaped, as synthesis named the base's
    # registers; unescaped, the DEF's readers take them for bus bits
    set inst [odb::dbInst_create $block $master [string map [list {[} {\[} {]} {\]}] $name]]
    lappend new_cells $inst
    if {[$master isSequential]} {
        lappend new_flops $inst
    }
    foreach pin [lrange $add 2 end] {
        lassign [split $pin =] pin_name ref
        lassign [dict get $base_refs $ref] kind net
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "patch: $master_name has no pin $pin_name"
        }
        if {$kind eq "tree"} {
            lappend tree_pins [list $iterm $net]
        } else {
            $iterm connect $net
            dict set touched [$net getName] $net
        }
    }
}

# The new flops' scan enables join the scan enable tree like their clocks
set enable_reference ""
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {[dict exists $scan_twins_of [[$inst getMaster] getName]] && [$enable getNet] ne "NULL"
        && [lsearch -exact $new_flops $inst] < 0} {
        set enable_reference [$enable getNet]
        break
    }
}
# The scan enable tree's nets are full, so the new enables hang on buffers
# of their own, up to seven each, whose inputs join the tree
set enables {}
foreach inst $new_flops {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
        lappend enables $enable
    }
}
for {set group 0} {7 * $group < [llength $enables]} {incr group} {
    set name eco_enable_$group
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    set branch [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $branch
    foreach enable [lrange $enables [expr {7 * $group}] [expr {7 * $group + 6}]] {
        $enable connect $branch
    }
    lappend new_cells $buffer
    lappend tree_pins [list [$buffer findITerm A] $enable_reference]
    dict set touched ${name}_out $branch
}

# Rewired pins
foreach rewire $rewires {
    lassign $rewire name pin_name ref
    set iterm [find_iterm $name/$pin_name]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] $old_net
        $iterm disconnect
    }
    set net [lindex [dict get $base_refs $ref] 1]
    $iterm connect $net
    dict set touched [$net getName] $net
}

# Removed cells
# Each must drive nothing once its loads have been rewired
set removed_lines {}
foreach remove $removes {
    lassign $remove name master_name reason
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "patch: $name ($master_name) is not in the base"
    }
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]] > 0} {
                error "patch: $name still drives a port"
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [lsearch -exact -index 0 $removes [[$other getInst] getName]] < 0} {
                    error "patch: $name still drives [[$other getInst] getName]"
                }
            }
        }
        dict set touched [$net getName] $net
    }
    lappend removed_lines [format "%-52s %-20s %10s %10s  %s" $name $master_name [um $x] [um $y] [join $reason " "]]
    odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# Fan-out
# The liberty limit is eight loads. Where the patch puts more on a net, its
# new loads move behind buffers of their own, up to seven each.
set fanout_buffers 0
foreach net [lsort -unique [concat [dict values $touched] [dict values $new_nets]]] {
    if {[$net isSpecial] || [load_count $net] <= $max_fanout} continue
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend new_loads $iterm
        }
    }
    set groups [expr {([llength $new_loads] + 6) / 7}]
    if {[load_count $net] - [llength $new_loads] + $groups > $max_fanout} {
        error "patch: [$net getName] has no room for the patch's loads"
    }
    for {set group 0} {$group < $groups} {incr group} {
        set name eco_fanout_$fanout_buffers
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
        set branch [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach iterm [lrange $new_loads [expr {7 * $group}] [expr {7 * $group + 6}]] {
            $iterm disconnect
            $iterm connect $branch
        }
        lappend new_cells $buffer
        dict set touched ${name}_out $branch
        incr fanout_buffers
    }
}
puts "Fan-out: $fanout_buffers buffers"

# Places of the new cells
# Each goes to the mean place of the cells it shares nets with, tree nets
# and wide nets left out; new cells follow their neighbours in a few rounds.
proc dbu_box_around {insts margin} {
    set margin [expr {round($margin * $::dbu)}]
    set box [[lindex $insts 0] getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}
proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set targets [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $targets [$neighbour getName]]} {
                    lassign [dict get $targets [$neighbour getName]] x y
                } elseif {[$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [cell_center $neighbour] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set targets [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $targets [$inst getName]]} {
        error "patch: [$inst getName] shares no net with a placed cell"
    }
}

# Free sites
# Fill counts as free. A new cell takes the nearest run of free sites that
# is wide enough, and only the fill under it comes out; the rest of the base
# stays where it is.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
set fill_at [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[is_fill $inst]} {
        dict lappend fill_at [$box yMin] $inst
        continue
    }
    for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
set taken_fill {}

# The cells of the base's slowest paths keep a margin of free sites round
# them, so that no new cell or its wiring crowds them
set critical [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0.45 -group_path_count 500 -endpoint_path_count 4 -corner slow] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            dict set critical [$inst getName] $inst
        }
    }
}
set keep_out [expr {round(6 * $dbu)}]
foreach inst [dict values $critical] {
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] - $row_height}]
    for {set y [expr {$bottom - ($bottom % $row_height)}]} {$y <= [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
    }
}
puts "Keep-out: [dict size $critical] cells of paths within 0.45 ns of the clock"

proc place_near {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set left [expr {$target_x - $width / 2}]
    set bottom [expr {$target_y - $::row_height / 2}]
    set best ""
    foreach row $::rows {
        lassign $row y x0 x1 orient site
        set distance_y [expr {abs($y - $bottom)}]
        if {$best ne "" && $distance_y >= [lindex $best 0]} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
        set start $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
            lassign $span span_left span_right
            set end [expr {min($span_left, $x1)}]
            if {$end - $start >= $width} {
                set x [expr {min(max($left, $start), $end - $width)}]
                set x [expr {$x0 + (($x - $x0) / $site) * $site}]
                if {$x < $start} {
                    incr x $site
                }
                if {$x + $width <= $end} {
                    set cost [expr {$distance_y + abs($x - $left)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $orient]
                    }
                }
            }
            set start [expr {max($start, $span_right)}]
        }
    }
    if {$best eq ""} {
        error "patch: no free sites for [$inst getName]"
    }
    lassign $best cost x y orient
    set right [expr {$x + $width}]
    if {[dict exists $::fill_at $y]} {
        set kept {}
        foreach fill [dict get $::fill_at $y] {
            set box [$fill getBBox]
            if {[$box xMax] > $x && [$box xMin] < $right} {
                lappend ::taken_fill [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
                odb::dbInst_destroy $fill
            } else {
                lappend kept $fill
            }
        }
        dict set ::fill_at $y $kept
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::taken $y [list $x $right]
}

foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    place_near $inst $x $y
}
puts "Fill: [llength $taken_fill] fill cells taken out under the new cells"

proc restore_fill {} {
    set block [ord::get_db_block]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach fill $::taken_fill {
        lassign $fill name master_name x y orient
        if {[$block findInst $name] ne "NULL"} continue
        set master [[ord::get_db] findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 1] > $x && [lindex $span 0] < $right} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend taken $y [list $x $right]
        incr restored
    }
    return $restored
}

# Tree pins
# Clock, reset and scan enable pins join the nearest net of their tree that
# has room under the fan-out limit; a clock pin takes a leaf, so the tree's
# cells stay as they are.
proc tree_nets {net} {
    set buffers {sg13g2_buf_* sg13g2_clkbuf_*}
    set root $net
    while 1 {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_clkbuf_* [$master getName]]} break
        set input_net ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input_net [$iterm getNet]
            }
        }
        if {$input_net eq ""} break
        set root $input_net
    }
    set nets [list $root]
    for {set next 0} {$next < [llength $nets]} {incr next} {
        foreach iterm [[lindex $nets $next] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $name] && ![string match sg13g2_clkbuf_* $name]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}


proc net_center {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [cell_center [$driver getInst]]
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [cell_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]
}

# A new sink delays its leaf a little, which takes hold margin from the
# leaf's flops as capture and setup margin as launch, and gives setup margin
# to the paths they capture. A clock pin takes the nearest leaf with room in
# the best tier: first a leaf that captures a path within 0.45 ns of the clock
# and has 0.2 ns of hold and 0.45 ns of launch setup to spare, then flops
# with 0.2 ns of hold and 0.6 ns of setup to spare, then 0.15 and 0.45, then
# any. The new logic keeps those leaves off the base's slowest paths.
proc leaf_tier {net} {
    if {[dict exists $::leaf_tiers $net]} {
        return [dict get $::leaf_tiers $net]
    }
    set leaf 0
    foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} {
            set leaf 1
        }
    }
    set tier 4
    if {$leaf} {
        lassign [sink_margins [list $net]] hold setup capture
        set tier [expr {$hold >= 0.2 && $setup >= 0.6 ? 1 : ($hold >= 0.15 && $setup >= 0.45 ? 2 : 3)}]
        if {$capture < 0.45 && $hold >= 0.2 && $setup >= 0.45} {
            set tier 0
        }
    }
    dict set ::leaf_tiers $net $tier
    return $tier
}

proc sink_margins {nets} {
    set hold 1.0
    set setup 1.0
    set capture 1.0
    foreach other [concat {*}[lmap net $nets { $net getITerms }]] {
        if {![$other isInputSignal]} continue
        set inst [$other getInst]
        if {![[$inst getMaster] isSequential]} continue
        foreach pin_name {D SCD} {
            set pin [get_pins -quiet [$inst getName]/$pin_name]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack != "INF"} {
                set hold [expr {min($hold, $slack)}]
            }
            set slack [get_property $pin slack_max]
            if {$pin_name eq "D" && $slack ne "" && $slack != "INF"} {
                set capture [expr {min($capture, $slack)}]
            }
        }
        set output [get_pins -quiet [$inst getName]/Q]
        if {$output eq ""} {
            set hold 0.0
            continue
        }
        set slack [get_property $output slack_max]
        if {$slack ne "" && $slack != "INF"} {
            set setup [expr {min($setup, $slack)}]
        }
    }
    list $hold $setup $capture
}
set leaf_tiers [dict create]
set tree_choice [dict create]
foreach tree_pin $tree_pins {
    lassign $tree_pin iterm reference
    set inst [$iterm getInst]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    set key [$reference getName]
    if {![dict exists $tree_choice $key]} {
        dict set tree_choice $key [tree_nets $reference]
    }
    lassign [cell_center $inst] x y
    set best ""
    set best_tier 5
    set best_distance 0
    foreach net [dict get $tree_choice $key] {
        if {[load_count $net] >= $max_fanout} continue
        set tier [expr {$clock_pin ? [leaf_tier $net] : 1}]
        if {$tier > 3} continue
        lassign [net_center $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$tier == 0 && $distance > 200 * $::dbu} {
            set tier 2
        }
        if {$best eq "" || $tier < $best_tier || ($tier == $best_tier && $distance < $best_distance)} {
            set best $net
            set best_tier $tier
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "patch: no net of [$reference getName]'s tree has room for [$inst getName]"
    }
    $iterm connect $best
    dict set touched [$best getName] $best
    puts [format "Tree: %s/%s on %s, %s um away, tier %d" [$inst getName] [[$iterm getMTerm] getName] [$best getName] [um $best_distance] $best_tier]
}

# Scan chain
# The new flops go into the core clock's chain that passes nearest, as one
# run in front of its flop nearest to them, ordered nearest first from the
# cell that fed that flop. Shared out over every chain they had drawn scan
# wires across the die and cost the base's worst path 3 ps.
proc scan_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [[$net getFirstOutput] getInst]
        if {[$driver findITerm SCD] ne "NULL"} {
            return [list flop $driver]
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                set net [$iterm getNet]
            }
        }
    }
}

proc chain_members {} {
    set chains [dict create]
    foreach bterm [$::block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        set flops {}
        lassign [scan_source [$bterm getNet]] kind source
        while {$kind eq "flop"} {
            set flops [linsert $flops 0 $source]
            lassign [scan_source [[$source findITerm SCD] getNet]] kind source
        }
        dict set chains $source $flops
    }
    return $chains
}

proc chain_lengths {} {
    set lengths [dict create]
    dict for {port flops} [chain_members] {
        dict set lengths $port [llength $flops]
    }
    return $lengths
}

# The chain's flop nearest to the new flops whose scan input is fed by a
# net off the paths within 0.6 ns of the clock, since that net takes a new
# load; with its summed distance
proc insertion_point {flops new_flops} {
    set ranked [lsort -integer -index 0 [lmap flop $flops {
        set distance 0
        foreach new_flop $new_flops {
            incr distance [distance_between $flop $new_flop]
        }
        list $distance $flop
    }]]
    foreach item $ranked {
        set feed [[[[lindex $item 1] findITerm SCD] getNet] getFirstOutput]
        if {$feed eq "NULL"} continue
        set slack [get_property [get_pins [[$feed getInst] getName]/[[$feed getMTerm] getName]] slack_max]
        if {$slack eq "" || $slack == "INF" || $slack >= 0.6} {
            return $item
        }
    }
    return ""
}

proc distance_between {first second} {
    lassign [cell_center $first] x1 y1
    lassign [cell_center $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set chains_before [chain_lengths]
set next_flops {}
if {[llength $new_flops] > 0} {
    set members [chain_members]
    set port_flops [lmap cell [all_registers -clock reg_clk -cells] { [$block findInst [get_full_name $cell]] getName }]
    set core_chains {}
    set share [dict create]
    dict for {port flops} $members {
        if {[lsearch -exact $port_flops [[lindex $flops 0] getName]] < 0} {
            lappend core_chains $port
            dict set share $port 0
        }
    }
    # The chain whose insertion point lies nearest takes every new flop
    set nearest ""
    foreach port [lsort -dictionary $core_chains] {
        set candidate [insertion_point [dict get $members $port] $new_flops]
        if {$candidate eq ""} continue
        lassign $candidate distance flop
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $port
            set nearest_distance $distance
        }
    }
    dict set share $nearest [llength $new_flops]
    set left $new_flops
    foreach port [lsort -dictionary $core_chains] {
        set count [dict get $share $port]
        if {$count == 0} continue
        set next_flop [lindex [insertion_point [dict get $members $port] $left] 1]
        set group {}
        foreach item [lsort -integer -index 0 [lmap flop $left { list [distance_between $flop $next_flop] $flop }]] {
            if {[llength $group] < $count} {
                lappend group [lindex $item 1]
            }
        }
        set left [lmap flop $left { expr {[lsearch -exact $group $flop] < 0 ? $flop : [continue]} }]
        set chain_input [[$next_flop findITerm SCD] getNet]
        set feed [$chain_input getFirstOutput]
        set from [expr {$feed eq "NULL" ? $next_flop : [$feed getInst]}]
        set order {}
        while {[llength $group] > 0} {
            set best ""
            foreach flop $group {
                set distance [distance_between $flop $from]
                if {$best eq "" || $distance < $best_distance} {
                    set best $flop
                    set best_distance $distance
                }
            }
            lappend order $best
            set group [lsearch -all -inline -not -exact $group $best]
            set from $best
        }
        set previous $chain_input
        foreach flop $order {
            [$flop findITerm SCD] connect $previous
            dict set touched [$previous getName] $previous
            set previous [[$flop findITerm Q] getNet]
        }
        set next_input [$next_flop findITerm SCD]
        $next_input disconnect
        $next_input connect $previous
        dict set touched [$previous getName] $previous
        lappend next_flops $next_flop
        puts "Scan: [llength $order] flops into the chain from $port, ahead of [$next_flop getName]"
    }
}
set chains_after [chain_lengths]

# Hold on the new paths
# Shift paths from a neighbouring flop are the shortest; a new flop input
# that misses the margin gets a delay cell in front of it.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
# Drive of the new cells
# Synthesis sized the new gates for its own placement. Where a new gate's
# output slews past 0.3 ns or its path misses the margin, it takes the next
# drive of its cell, in two rounds, on the global routes' parasitics.
set setup_margin 0.45
proc upsize {inst} {
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family strength]} {
        return 0
    }
    foreach stronger {2 4 8} {
        if {$stronger <= $strength} continue
        set master [[ord::get_db] findMaster ${family}_$stronger]
        if {$master eq "NULL"} continue
        lassign [cell_center $inst] x y
        set box [$inst getBBox]
        set spans [dict get $::taken [$box yMin]]
        dict set ::taken [$box yMin] [lsearch -all -inline -not -exact $spans [list [$box xMin] [$box xMax]]]
        replace_cell [$inst getName] ${family}_$stronger
        place_near $inst $x $y
        return 1
    }
    return 0
}
for {set round 1} {$round <= 2} {incr round} {
    set sized 0
    global_route -start_incremental
    foreach inst $new_cells {
        if {[[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_max]
            set slew [get_property $pin slew_max]
            if {($slack ne "" && $slack != "INF" && $slack < $setup_margin) || ($slew ne "" && $slew > 0.3)} {
                if {[upsize $inst]} {
                    incr sized
                    foreach sized_iterm [$inst getITerms] {
                        set net [$sized_iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set touched [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "Drive: round $round, $sized new cells sized up"
    if {$sized == 0} break
}

set delay_cells {}
set late_pins {}
foreach mode {0 1} {
    shift_mode $mode
    foreach inst [concat $new_cells $next_flops] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack == "INF" || $slack >= $hold_margin} continue
            dict set late_pins [list $inst $iterm] $slack
        }
    }
}
shift_mode 0
dict for {key slack} $late_pins {
    lassign $key inst iterm
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set index [llength $delay_cells]
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
        -buffer_name eco_delay_$index -net_name eco_delay_$index
    set load_iterm [$inst findITerm [[$iterm getMTerm] getName]]
    lappend delay_cells [[[$load_iterm getNet] getFirstOutput] getInst]
    puts [format "Hold: %s/%s at %.3f ns takes a delay cell" [$inst getName] [[$iterm getMTerm] getName] $slack]
}
if {[llength $delay_cells] > 0} {
    global_route -start_incremental
    foreach inst $delay_cells {
        lappend new_cells $inst
        set sum_x 0
        set sum_y 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set load [lindex [dict keys $late_pins] [lsearch -exact $delay_cells $inst]]
        lassign [cell_center [lindex $load 0]] x y
        place_near $inst $x $y
    }
    global_route -end_incremental
}
check_placement

# Detailed route of the touched nets
puts "Fill: [restore_fill] of [llength $taken_fill] fill cells of the base back in place"
filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
# The base's nets round the new cells are routed first and give way last, so
# that the router clears a conflict by moving the patch's own wires
set patch_area [dbu_box_around $new_cells 30]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    lassign $patch_area x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend held_nets [$net getName]
    }
}
puts "Route: [dict size $touched] nets of the patch, [llength $held_nets] base nets round it held first"
detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1 \
    -first_nets $held_nets
check_antennas
extract_wires $results/5_route.spef

# Hold round
# The new sinks and the rerouted leaf wires shift a few leaves by some
# picoseconds. A base endpoint that the patch leaves below the hold target
# gets a buffer in front of it, as the 1.0 flow's hold repair did, and its
# nets are routed again.
set hold_buffers {}
dict for {pin slack} [hold_endpoints $hold_target] {
    set before [expr {[dict exists $base_hold $pin] ? [dict get $base_hold $pin] : 1.0}]
    if {$slack >= $before - 0.002} continue
    set load [get_pins $pin]
    set index [llength $hold_buffers]
    set load_iterm [[$block findInst [get_full_name [get_property $load instance]]] findITerm [get_property $load lib_pin_name]]
    set old_net [$load_iterm getNet]
    insert_buffer -load_pins $load -buffer_cell sg13g2_buf_1 -buffer_name eco_hold_$index -net_name eco_hold_$index
    set buffer [[[$load_iterm getNet] getFirstOutput] getInst]
    lappend hold_buffers $buffer
    puts [format "Hold: %s at %.3f ns (%.3f before the patch) takes a buffer" $pin $slack $before]
    foreach net [list $old_net [[$buffer findITerm X] getNet]] {
        dict set touched [$net getName] $net
    }
}
if {[llength $hold_buffers] > 0} {
    set fill_at [dict create]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            dict lappend fill_at [[$inst getBBox] yMin] $inst
        }
    }
    global_route -start_incremental
    foreach buffer $hold_buffers {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set load [lindex [[[$buffer findITerm X] getNet] getITerms] 0]
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {[$iterm getInst] ne $buffer} {
                set load $iterm
            }
        }
        lassign [cell_center [$load getInst]] x y
        place_near $buffer $x $y
        lappend new_cells $buffer
    }
    global_route -end_incremental
    puts "Fill: [restore_fill] fill cells of the base back in place"
    filler_placement -prefix ECO_FILL_HOLD_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $results/5_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1 \
        -first_nets $held_nets
    check_antennas
    extract_wires $results/5_route.spef
}
set slack_after [corner_slacks]
report_worst_slack -max
report_worst_slack -min
report_tns

# Patch report
set report [open $results/eco_report.txt w]
puts $report "Release 1.1 patch report, written by flow/patch.tcl"
puts $report "Base: $base/6_final.odb. Patch: $::env(ECO_FILE). Positions are lower-left corners in um.\n"

set moved_lines {}
set fill_removed 0
set fill_added 0
dict for {name place} $base_places {
    lassign $place x y master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[string match sg13g2_fill_* $master]} {
            incr fill_removed
        }
        continue
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
        lappend moved_lines [format "%-52s %-20s %10s %10s %10s %10s" $name $master [um $x] [um $y] [um $new_x] [um $new_y]]
    }
}
set added_lines {}
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} continue
    if {[is_fill $inst]} {
        incr fill_added
        continue
    }
    lassign [$inst getLocation] x y
    set clock ""
    if {[[$inst getMaster] isSequential]} {
        set clock [[[$inst findITerm CLK] getNet] getName]
    }
    lappend added_lines [format "%-52s %-20s %10s %10s %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $clock]
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne [wire_signature $net]} {
        lappend rerouted $name
    }
}
set untouched_rerouted {}
foreach name $rerouted {
    if {![dict exists $touched $name]} {
        lappend untouched_rerouted $name
    }
}

puts $report "Summary"
puts $report [format "  Cells added: %d (%d delay cells on new paths and %d buffers on base paths for hold), removed: %d, moved: %d" \
    [llength $added_lines] [llength $delay_cells] [llength $hold_buffers] [llength $removed_lines] [llength $moved_lines]]
puts $report [format "  Fill: %d fill cells of the base taken out round the new cells, %d new fill cells" $fill_removed $fill_added]
puts $report [format "  Nets rerouted: %d, of which %d not touched by the patch" [llength $rerouted] [llength $untouched_rerouted]]
puts $report "\nWorst slack before and after, ns (the flow's extraction)"
puts $report [format "  %-14s %10s %10s %10s %10s" "mode, corner" "setup 1.0" "setup 1.1" "hold 1.0" "hold 1.1"]
foreach mode {func func shift shift} corner {slow fast slow fast} index {0 2 4 6} {
    puts $report [format "  %-14s %10.3f %10.3f %10.3f %10.3f" "$mode, $corner" [lindex $slack_before $index] [lindex $slack_after $index] \
        [lindex $slack_before [expr {$index + 1}]] [lindex $slack_after [expr {$index + 1}]]]
}
puts $report "\nScan chains: flops before and after"
dict for {port length} $chains_before {
    puts $report [format "  %-14s %6d %6d" $port $length [dict get $chains_after $port]]
}
puts $report "\nAdded cells: name, cell, x y, clock leaf (registers)"
puts $report [join [lsort $added_lines] "\n"]
puts $report "\nRemoved cells: name, cell, x y, reason"
puts $report [join [lsort $removed_lines] "\n"]
puts $report "\nMoved cells: name, cell, old x y, new x y"
puts $report [join [lsort $moved_lines] "\n"]
puts $report "\nNets rerouted"
puts $report [join [lsort $rerouted] "\n"]
close $report
puts [format "Patch: %d cells added, %d removed, %d moved, %d nets rerouted" \
    [llength $added_lines] [llength $removed_lines] [llength $moved_lines] [llength $rerouted]]

write_db $results/5_route.odb
