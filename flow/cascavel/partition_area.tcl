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

# The L of a partition with its own master, as two rectangles in the top's
# coordinates.
proc partition_shapes {inst} {
    set notch [expr {round($::env(PARTITION_NOTCH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    return [list \
        [partition_area $inst 0 0 $width [expr {$height - $notch}]] \
        [partition_area $inst 0 [expr {$height - $notch}] [expr {$width - $notch}] $height]]
}

# The two arms of the L beyond the rectangle at its outer corner.
proc partition_arms {inst master} {
    set notch [expr {round($::env(PARTITION_NOTCH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set width [$master getWidth]
    set height [$master getHeight]
    set square_x [expr {$width - $notch}]
    set square_y [expr {$height - $notch}]
    return [list \
        [partition_area $inst 0 $square_y $square_x $height] \
        [partition_area $inst $square_x 0 $width $square_y]]
}

# Strips along the two notch edges of a partition with its own master,
# reaching the given distances (database units) into the L and out into
# the notch.
proc notch_edge_strips {inst inside outside} {
    set notch [expr {round($::env(PARTITION_NOTCH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set master [$inst getMaster]
    set notch_x [expr {[$master getWidth] - $notch}]
    set notch_y [expr {[$master getHeight] - $notch}]
    return [list \
        [partition_area $inst [expr {$notch_x - $inside}] [expr {$notch_y - $inside}] [expr {$notch_x + $outside}] [$master getHeight]] \
        [partition_area $inst [expr {$notch_x - $inside}] [expr {$notch_y - $inside}] [$master getWidth] [expr {$notch_y + $outside}]]]
}

# The central square that the four notches and the channels' crossing form,
# from the placed partitions with their own masters.
proc central_square {block} {
    set notch [expr {round($::env(PARTITION_NOTCH) * [$block getDbUnitsPerMicron])}]
    set south_west [[$block findInst u_part_sw] getBBox]
    set north_east [[$block findInst u_part_ne] getBBox]
    return [list [expr {[$south_west xMax] - $notch}] [expr {[$south_west yMax] - $notch}] \
        [expr {[$north_east xMin] + $notch}] [expr {[$north_east yMin] + $notch}]]
}

# The four arms of the channels outside the central square, west, east,
# south and north.
proc channel_arms {block} {
    set die [$block getDieArea]
    lassign [central_square $block] x0 y0 x1 y1
    set south_west [[$block findInst u_part_sw] getBBox]
    set north_east [[$block findInst u_part_ne] getBBox]
    set channel_x0 [$south_west xMax]
    set channel_y0 [$south_west yMax]
    set channel_x1 [$north_east xMin]
    set channel_y1 [$north_east yMin]
    return [list \
        [list [$die xMin] $channel_y0 $x0 $channel_y1] \
        [list $x1 $channel_y0 [$die xMax] $channel_y1] \
        [list $channel_x0 [$die yMin] $channel_x1 $y0] \
        [list $channel_x0 $y1 $channel_x1 [$die yMax]]]
}
