# Spare cells for metal-only changes, sourced after global placement and scan stitching.
# One group stands on each square of a grid at SPARE_PITCH over the standard-cell rows, at the row point nearest
# the square's centre; a square with no row in it, such as one over a lane, gets none.

proc spare_free_area {block} {
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            if {[$box yMax] <= $by0 || [$box yMin] >= $by1} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece x0 x1
                if {$x1 <= $bx0 || $x0 >= $bx1} { lappend cut $piece; continue }
                if {$x0 < $bx0} { lappend cut [list $x0 $bx0] }
                if {$x1 > $bx1} { lappend cut [list $bx1 $x1] }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lappend segments [list {*}$piece [$box yMin] [$box yMax]]
        }
    }
    return $segments
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($env(SPARE_PITCH) * $dbu)}]
set core [$block getCoreArea]
set segments [spare_free_area $block]

# group content: master and count
set group {}
foreach {name count} $env(SPARE_GROUP) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare cell $name is not in the library" }
    lappend group $master $count
}
set tie_master [$db findMaster $env(SPARE_TIE)]
if {$tie_master eq "NULL"} { error "tie cell $env(SPARE_TIE) is not in the library" }
set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT"} continue
    $mterm getName }] 0]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $pitch))}]
set rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $pitch))}]
set groups {}
set spare_cells 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $pitch}]
        set y0 [expr {[$core yMin] + $row * $pitch}]
        set x1 [expr {min($x0 + $pitch, [$core xMax])}]
        set y1 [expr {min($y0 + $pitch, [$core yMax])}]
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]

        # nearest free row point inside the square, with room for the group on both sides
        set best {}
        set room [expr {2 * $dbu}]
        foreach segment $segments {
            lassign $segment sx0 sx1 sy0 sy1
            if {$sy0 < $y0 || $sy1 > $y1 || $sx1 <= $x0 || $sx0 >= $x1} continue
            set left [expr {max($sx0, $x0) + $room}]
            set right [expr {min($sx1, $x1) - $room}]
            if {$left > $right} continue
            set x [expr {min(max($cx, $left), $right)}]
            set distance [expr {hypot($x - $cx, $sy0 - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $sy0] }
        }
        if {$best eq ""} continue
        lassign $best - gx gy
        lappend groups [list $gx $gy]

        # cells in two rows around the point, inputs on tie cells of their own
        set prefix spare_${row}_${column}
        set cells {}
        foreach {master count} $group {
            set kind [string tolower [lindex [split [$master getName] _] 0]]
            for {set index 0} {$index < $count} {incr index} {
                lappend cells [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            }
        }
        set ties {}
        set loads $env(SPARE_TIE_LOADS)
        foreach cell $cells {
            foreach iterm [$cell getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                if {$loads == $env(SPARE_TIE_LOADS)} {
                    set index [llength $ties]
                    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
                    set net [odb::dbNet_create $block ${prefix}_low_$index]
                    [$tie findITerm $tie_output] connect $net
                    lappend ties $tie
                    set loads 0
                }
                $iterm connect $net
                incr loads
            }
        }
        foreach tie $ties { [[$tie findITerm $tie_output] getNet] setDoNotTouch 1 }
        set x [expr {$gx - 3 * $dbu}]
        set level 0
        foreach cell [concat $ties $cells] {
            $cell setLocation $x [expr {$gy + $level * $row_height}]
            $cell setPlacementStatus PLACED
            # flops stay free, because the tree builder stops on a dont_touch register
            if {![[$cell getMaster] isSequential]} { $cell setDoNotTouch 1 }
            if {$level} { set x [expr {$x + [[$cell getMaster] getWidth]}] }
            set level [expr {1 - $level}]
            incr spare_cells
        }
    }
}
global_connect

puts [format "spares: %d groups, %d cells, pitch %.1f um" [llength $groups] $spare_cells $env(SPARE_PITCH)]
