# LEF abstract of a routed level: pins as the router writes them, the L outline and our own obstructions

set design $::env(DESIGN)
read_db $::env(VIEW_DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set abstract $::env(VIEW_WORK)/${design}_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Outline as rectangles
# Each vertical slab between two corner abscissae is cut at the horizontal
# edges that span it, and slabs with the same cuts are joined again.
proc polygon_rects {points} {
    set count [llength $points]
    set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
    set slabs {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set middle [expr {($x0 + $x1) / 2.0}]
        set ys {}
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $points $i] ax ay
            lassign [lindex $points [expr {($i + 1) % $count}]] bx by
            if {$ay == $by && min($ax, $bx) < $middle && $middle < max($ax, $bx)} {
                lappend ys $ay
            }
        }
        set ys [lsort -integer $ys]
        if {[llength $ys] % 2} {
            error "outline is not a closed rectilinear polygon at x = $middle"
        }
        lappend slabs [list $x0 $x1 $ys]
    }
    set rects {}
    set start {}
    foreach slab [concat $slabs [list {{} {} {}}]] {
        lassign $slab x0 x1 ys
        if {$start ne {} && $ys ne [lindex $start 2]} {
            foreach {y0 y1} [lindex $start 2] {
                lappend rects [list [lindex $start 0] $y0 $last_x1 $y1]
            }
            set start {}
        }
        if {$start eq {} && $x0 ne {}} {
            set start $slab
        }
        set last_x1 $x1
    }
    return $rects
}

# Cut one box out of every rectangle that it overlaps
proc subtract {rects cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set result {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
            lappend result $rect
            continue
        }
        set pieces [list \
            [list $x0 $y0 $cx0 $y1] \
            [list $cx1 $y0 $x1 $y1] \
            [list [expr {max($x0, $cx0)}] $y0 [expr {min($x1, $cx1)}] $cy0] \
            [list [expr {max($x0, $cx0)}] $cy1 [expr {min($x1, $cx1)}] $y1]]
        foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                lappend result $piece
            }
        }
    }
    return $result
}

proc microns {value} {
    set text [format %.3f [expr {$value / double($::dbu)}]]
    regsub {\.?0+$} $text {} text
    return $text
}

proc rect_line {rect} {
    format "      RECT  %s ;" [join [lmap value $rect { microns $value }] " "]
}

set outline [polygon_rects [[$block getDieAreaPolygon] getPoints]]

# Obstructions
# Every routing layer of the block is closed over the L. On a layer with
# signal pins each pin keeps a clearance of the layer's spacing, so that the
# chip's wire can land on it without touching the obstruction.
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set obstructions {}
foreach name $obstruction_layers {
    set layer [$tech findLayer $name]
    set space [$layer getSpacing]
    set rects $outline
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $name} continue
                set cut [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
                set rects [subtract $rects $cut]
            }
        }
    }
    dict set obstructions $name $rects
}

# Pins from the abstract, its obstruction block replaced
set file [open $abstract]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set obs_start [lsearch -all -exact $lines "  OBS"]
if {[llength $obs_start] != 1} {
    error "expected one OBS block in $abstract, found [llength $obs_start]"
}
set obs_end [lsearch -start $obs_start -exact $lines "  END"]
if {$obs_end < 0} {
    error "OBS block in $abstract has no end"
}

# Mirrored placement is allowed, a quarter turn is not: it would lay the
# TopMetal1 straps along the chip's TopMetal2 grid instead of across it
set size_line [lsearch -regexp $lines {^\s*SIZE }]
if {$size_line < 0 || $size_line > $obs_start} {
    error "no SIZE in the macro of $abstract"
}
set lines [linsert $lines [expr {$size_line + 1}] "  SYMMETRY X Y ;"]
incr obs_start
incr obs_end

set out [open $::env(VIEW_LEF) w]
puts $out [join [lrange $lines 0 [expr {$obs_start - 1}]] "\n"]
puts $out "  OBS"
puts $out "    LAYER OVERLAP ;"
foreach rect $outline {
    puts $out [rect_line $rect]
}
foreach name $obstruction_layers {
    puts $out "    LAYER $name ;"
    foreach rect [dict get $obstructions $name] {
        puts $out [rect_line $rect]
    }
}
puts $out [join [lrange $lines $obs_end end] "\n"]
close $out

puts "views: LEF outline [llength $outline] rectangles, obstructions [join [lmap name $obstruction_layers { list $name [llength [dict get $obstructions $name]] }] {, }]"
