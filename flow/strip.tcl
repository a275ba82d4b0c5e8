# Clock cells out of the revision B strip

# The strip runs from the lowest of the floorplan's one-row blockages under
# the notch up to the highest row east of them, one row above the last
# blockage. A clock cell there moves to the same x, two rows below the strip and
# below any region that lies there, such as the received capture, which would
# push it back; the next legalization settles it.
proc clock_cells_out_of_strip {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set strip_bottom 1e12
    set strip_top -1e12
    set strip_west 1e12
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box dy] > $row_height} continue
        set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
        set strip_top [expr {max($strip_top, [$box yMax])}]
        set strip_west [expr {min($strip_west, [$box xMin])}]
    }
    if {$strip_top < $strip_bottom} {
        error "no strip blockages in the floorplan"
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $strip_west && [$box yMin] >= $strip_bottom} {
            set strip_top [expr {max($strip_top, [$box yMax])}]
        }
    }
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $strip_west || [$box yMax] <= $strip_bottom || [$box yMin] >= $strip_top} continue
        set y [expr {$strip_bottom - 2 * $row_height}]
        foreach region [$block getRegions] {
            foreach area [$region getBoundaries] {
                if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && $y + [$box dy] > [$area yMin] && $y < [$area yMax]} {
                    set y [expr {[$area yMin] - 2 * $row_height}]
                }
            }
        }
        $inst setLocation [$box xMin] $y
        incr moved
    }
    puts "Clock: moved $moved clock cells out of the strip"
}
