# Clock tree: a buffered trunk from the clock pin to the centre of the L, the
# trees below it, the SRAMs on an earlier branch, then timing repair. The SRAM
# clock pins leave the core clock's net before the tree is built and return on
# a branch of their own from the root of their domain's tree, delayed until
# they arrive 0.3 to 0.5 ns ahead of that domain's registers.

source flow/setup.tcl
read_stage 3_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

# Centre of the L
# The centroid of the die polygon, by the shoelace formula
set points [[$block getDieAreaPolygon] getPoints]
set area 0.0
set centre_x 0.0
set centre_y 0.0
set count [llength $points]
for {set index 0} {$index < $count} {incr index} {
    set this [lindex $points $index]
    set next [lindex $points [expr {($index + 1) % $count}]]
    lassign [lmap value [concat $this $next] { microns $value }] x0 y0 x1 y1
    set cross [expr {$x0 * $y1 - $x1 * $y0}]
    set area [expr {$area + $cross / 2.0}]
    set centre_x [expr {$centre_x + ($x0 + $x1) * $cross / 6.0}]
    set centre_y [expr {$centre_y + ($y0 + $y1) * $cross / 6.0}]
}
set centre_x [expr {$centre_x / $area}]
set centre_y [expr {$centre_y / $area}]
puts "Clock: centre of the L at [format %.1f $centre_x] [format %.1f $centre_y]"

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Clock cells that we add on purpose carry clock nets and stay as built
proc keep_clock_cells {pattern cells_var} {
    upvar 1 $cells_var cells
    foreach net [$::block getNets] {
        if {[string match $pattern [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend cells [$inst getName]
        }
    }
    if {[llength $cells]} {
        set_dont_touch [get_cells $cells]
    }
}

proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set next [[$inst getFirstOutput] getNet]
            if {$next eq "NULL"} continue
            lappend found $next
            lappend queue $next
        }
    }
    return $found
}

# SRAM clock pins off the tree
# The correlator's gate feeds a tree of its own from the end of the trunk.
# Every other gate is a sink of the free tree with a tree of its own below.
set core_net [[$block findBTerm clk] getNet]
set branch_gate_name u_correlator.u_clock_gate.gate
set clock_gate [$block findInst $branch_gate_name]
if {$clock_gate eq "NULL"} {
    error "no clock gate $branch_gate_name"
}
set leaf_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $clock_gate} {
        lappend leaf_gates $inst
    }
}
set gated_net [[$clock_gate findITerm GCLK] getNet]

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net ne $core_net && $net ne $gated_net} {
        error "[$inst getName]/A_CLK is on [$net getName], not on a core clock net"
    }
    dict set sram_pins [$inst getName] [expr {$net eq $core_net ? "core" : "gated"}]
    $pin disconnect
}
puts "Clock: [dict size $sram_pins] SRAM clock pins taken off the tree"

# Gated trees
# Each other gate stays where placement put it, beside its enable logic, as a
# sink of the free tree, and the tree builder gives it a buffered tree of its
# own: the only gate size drives eight flops of a group with a slew far above
# the clock limit once they spread, and its buffers toggle only while the
# gate is open.
set gated_trees {}
set gated_flops 0
foreach gate $leaf_gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    lappend gated_trees [$gate_net getName]
    incr gated_flops [expr {[llength [$gate_net getITerms]] - 1}]
}
puts "Clock: [llength $leaf_gates] gates with trees of their own, $gated_flops flops behind them"

# Trunk
# Buffers every 200 um on the straight line from the pin to the centre. At
# the end of the trunk the clock gate and one root buffer share the clock,
# so that the gated tree starts level with the free one; a gate left among
# the free tree's sinks put the correlator's registers 1.3 ns late.
set trunk_master sg13g2_buf_8
set trunk_step 200.0
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set trunk_count [expr {int(ceil($trunk_length / $trunk_step))}]

set free_net [odb::dbNet_create $block clock_free]
$free_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
    $iterm disconnect
    $iterm connect $free_net
}
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
set input_net $core_net
for {set index 0} {$index < $trunk_count} {incr index} {
    set share [expr {double($index) / ($trunk_count - 1)}]
    set x [expr {$pin_x + $share * ($centre_x - $pin_x)}]
    set y [expr {max($pin_y + 15.0, $pin_y + $share * ($centre_y - $pin_y))}]
    set buffer [new_cell $trunk_master clock_trunk_$index $x $y]
    [$buffer findITerm A] connect $input_net
    if {$index == $trunk_count - 1} {
        set output_net $root_net
    } else {
        set output_net [odb::dbNet_create $block clock_trunk_${index}_out]
        $output_net setSigType CLOCK
    }
    [$buffer findITerm X] connect $output_net
    set input_net $output_net
    lappend trunk_cells [$buffer getName]
}
puts "Clock: trunk of $trunk_count $trunk_master over [format %.0f $trunk_length] um"

set free_root [new_cell sg13g2_buf_16 clock_free_root [expr {$centre_x - 10.0}] $centre_y]
[$free_root findITerm A] connect $root_net
[$free_root findITerm X] connect $free_net
lappend trunk_cells [$free_root getName]
[$clock_gate findITerm CLK] disconnect
[$clock_gate findITerm CLK] connect $root_net
$clock_gate setLocation [to_dbu [expr {$centre_x + 10.0}]] [to_dbu $centre_y]
global_connect
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# Trees
# The gates' trees come first, so that the free tree, built next, knows the
# time behind each gate and brings the clock to the gate that much earlier.
set tree_options {-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -root_buf sg13g2_buf_16 -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_trees {*}$tree_options
global_connect
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$gated_net getName] clock_free reg_clk] {*}$tree_options

# No clock buffer in the strip
source flow/strip.tcl
clock_cells_out_of_strip
global_connect
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM branch
# Each domain's SRAMs hang on a branch of their own that leaves the root of
# their tree at the centre: one buffer there, one beside each macro. Hung on
# inner tree nets instead, their long wires slowed the whole gated tree.
# Where a macro lands more than the window ahead of the mean arrival at the
# registers of its own domain, which take its read data, we add buffers
# before its pin one at a time.
set sram_lead_least 0.3
set sram_lead_most 0.5
set sram_stages_most 4

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set late {}
    foreach {all early value} [regexp -all -inline {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        lappend late $value
    }
    if {![llength $late]} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    tcl::mathfunc::max {*}$late
}

proc domain_sinks {root} {
    set pins {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

proc sram_lead {name domain} {
    estimate_parasitics -placement
    set times [lmap pin [dict get $::sram_sinks $domain] { late_arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    expr {$mean - [late_arrival [get_pins $name/A_CLK]]}
}

set sram_cells {}
set branch_roots [dict create core $root_net gated $gated_net]
set branch_offset [dict create core -20.0 gated 20.0]
dict for {domain root} $branch_roots {
    set names [dict keys [dict filter $sram_pins value $domain]]
    if {![llength $names]} continue
    set branch [new_cell sg13g2_buf_16 clock_sram_$domain $centre_x [expr {$centre_y + [dict get $branch_offset $domain]}]]
    set branch_net [odb::dbNet_create $block clock_sram_${domain}_out]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $root
    [$branch findITerm X] connect $branch_net
    lappend sram_cells [$branch getName]
    foreach name $names {
        set sram [$block findInst $name]
        set pin_box [[$sram findITerm A_CLK] getBBox]
        set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set y [expr {$y + ([$sram getOrient] eq "MX" ? 25.0 : -25.0)}]
        set buffer [new_cell sg13g2_buf_8 ${name}_clock $x $y]
        set sram_net [odb::dbNet_create $block ${name}_clock_out]
        $sram_net setSigType CLOCK
        [$buffer findITerm A] connect $branch_net
        [$buffer findITerm X] connect $sram_net
        [$sram findITerm A_CLK] connect $sram_net
        lappend sram_cells [$buffer getName]
    }
}
global_connect
detailed_placement

set sram_sinks [dict create core [domain_sinks $free_net] gated [domain_sinks $gated_net]]
dict for {name domain} $sram_pins {
    set stages 0
    while {[set lead [sram_lead $name $domain]] > $sram_lead_most && $stages < $sram_stages_most} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A_CLK] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_out
        incr stages
        detailed_placement
    }
    puts [format "Clock: %s on the %s branch with %d added stages, %.3f ns ahead" $name $domain $stages $lead]
}
keep_clock_cells *_clock_delay* sram_cells
global_connect
detailed_placement
set register_mean [mean_clock_arrival clk slow]
dict for {name domain} $sram_pins {
    set lead [sram_lead $name $domain]
    set arrival [late_arrival [get_pins $name/A_CLK]]
    puts [format "Clock: %s at %.3f ns, %.3f ns ahead of its domain's registers, %.3f ns ahead of all" \
        $name $arrival $lead [expr {$register_mean - $arrival}]]
}

# Skew on purpose
# The aligner's multiplier cone crosses the revision B strip, and the ECO
# that moves the strip's cells slows it: on the 1.2 layouts the Q operand's
# upper bits and the results lost up to 0.4 ns there. Their clocks come later
# by stages of buffers before their clock pins, measured at the slow corner
# against the arrival that the tree gave them:
# - the results' gate by at least 1.0 ns: the results' own paths onward
#   have over 4 ns;
# - the Q operand's bits 8 to 20, which end the multiply-add's longest carry
#   paths, by at least 0.45 ns, one chain for the flops of each leaf net:
#   from these bits the paths to the operand and the results had over
#   0.7 ns on revision B, and the lower bits, whose own inputs have over
#   0.5 ns, keep their clock.
set skew_stages_most 12

# Buffers before the load pins, all on one net, until the probe pin's
# arrival is the given time later
proc delay_clock_pins {name loads probe later} {
    set start [late_arrival $probe]
    set stages 0
    while {[late_arrival $probe] - $start < $later && $stages < $::skew_stages_most} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name ${name}_skew -net_name ${name}_skew_out
        incr stages
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "Clock: %s %.3f ns later with %d stages" $name [expr {[late_arrival $probe] - $start}] $stages]
}

set gate u_farrow.u_result_gate.gate
delay_clock_pins $gate [get_pins $gate/CLK] [get_pins $gate/GCLK] 1.0

set operand_leaves [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_farrow\.operand\[1\]\[([0-9]+)\]} $name -> bit] || $bit < 8} continue
    dict lappend operand_leaves [[[$inst findITerm CLK] getNet] getName] [get_pins [$inst getName]/CLK]
}
set index 0
dict for {leaf pins} [lsort -stride 2 $operand_leaves] {
    delay_clock_pins u_farrow.q_high_$index $pins [lindex $pins 0] 0.45
    incr index
}
set skew_cells {}
keep_clock_cells *_skew* skew_cells

# Repair
# Hold into the SRAMs needs 0.1 ns more than the rest, which the macros'
# clock pins get as uncertainty.
set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]
set_clock_uncertainty -hold 0.13 [input_port_flops]
set_clock_uncertainty -hold 0.09 [gated_flop_clock_pins]

# The routes round the SRAM rows and sign-off's slow extraction take about
# 0.25 ns from the tree's slack, which we keep in hand here.
# Hold is kept to 0.12 ns here and on the global routes, and gated flops
# get 0.04 ns more uncertainty, so that sign-off's fast corner keeps release
# 1.0's +0.108 ns (specification, Power): the first 1.2 layouts had +0.071 ns
# (0.06 here) and +0.104 ns (0.12) on scan hops from free flops into gated
# ones.
repair_design
repair_timing -setup -setup_margin 0.25 -skip_pin_swap
repair_timing -hold -hold_margin 0.12
clock_cells_out_of_strip
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

write_db $results/4_cts.odb
