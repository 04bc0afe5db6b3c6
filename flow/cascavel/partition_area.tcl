# Takes a rectangle in the partition master's coordinates, where the notch
# is at the upper right, to the top's coordinates for one placed copy.
proc partition_area {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
}
