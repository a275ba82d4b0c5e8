# CI gate on the placed design: constraints, macros and supplies

source flow/setup.tcl
read_db $results/3_place.odb

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Constraints that match nothing
tee -variable messages -quiet "read_sdc $::env(SDC_FILE)"
foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing} $line]} {
        fail "$::env(SDC_FILE): $line"
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Every endpoint constrained, every port with its budget. The resets carry
# a set_max_delay bound in place of a budget, as asynchronous inputs, and so
# do the synchronizers that sample them.
proc reset_bound {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        return [expr {$name in {rst_n reg_rst_n}}]
    }
    set starts [lmap pin [get_fanin -to $pins -startpoints_only -flat] { get_full_name $pin }]
    expr {[llength $starts] > 0 && [llength [lsearch -all -inline -not -regexp $starts {^(rst_n|reg_rst_n)$}]] == 0}
}

tee -variable report -quiet "check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops"
set counted ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)} $line -> counted]} {
        continue
    }
    set name [string trim $line]
    if {$counted ne "" && $name ne "" && ![reset_bound $name]} {
        fail "$::env(SDC_FILE): $counted $name"
    }
}

# Macros legal: inside the die, on the manufacturing grid, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {round(0.005 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] leaves the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
            && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net}]} {
        fail "supply $net is not one connected grid"
    }
}

if {[llength $failures]} {
    puts "check_flow: [llength $failures] failures"
    exit 1
}
puts "check_flow: pass"
