set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
set partition_halo [expr {round(1.0 * $micron)}]
set min_width [expr {round(14 * $micron)}]

source [file join [file dirname [info script]] placement_outline.tcl]

# BLOCKED AREAS
# A partition blocks its L, so that rows run on into the notches. A memory
# blocks its bounding box. Each keeps the row halo around it.
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set shapes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set margin_x $halo_x
    set margin_y $halo_y
    if {[$master getName] eq "echo_partition"} {
        set shapes [partition_shapes $inst]
        set margin_x $partition_halo
        set margin_y $partition_halo
    }
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        lappend blocked [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]]
    }
}

# The top's cells stand in the central square. The channel arms outside it
# carry only the wires from the ports, so they get no rows.
foreach arm [channel_arms $block] {
    lappend blocked $arm
}

# ROWS
# Each row is split around the blocked areas, and pieces shorter than 14 um
# are dropped, since they would get no tap.
set kept 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
        lassign $area x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
            continue
        }
        set pieces {}
        foreach piece $free {
            lassign $piece left right
            if {$x0 > $left} {
                lappend pieces [list $left [expr {min($right, $x0)}]]
            }
            if {$x1 < $right} {
                lappend pieces [list [expr {max($left, $x1)}] $right]
            }
        }
        set free $pieces
    }
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $free {
        lassign $piece left right
        set left [expr {$origin + (($left - $origin + $step - 1) / $step) * $step}]
        set sites [expr {($right - $left) / $step}]
        if {$sites * $step < $min_width} {
            continue
        }
        odb::dbRow_create $block ${name}_$index $site $left $y $orient HORIZONTAL $sites $step
        incr index
        incr kept
    }
}
utl::report "Rows: $kept after the blocks and memories"

# TAPS
# Sign-off wants every cell within 30 um of a tap, so taps stand 25 um apart
# in each row, with one at each end of a row. The tap commands take a block
# as its bounding box, so the partitions stand as their stand-ins meanwhile.
partitions_to_stand_ins
place_endcaps -left_edge TAPCELL_ASAP7_75t_R -right_edge TAPCELL_ASAP7_75t_R
place_tapcells -master TAPCELL_ASAP7_75t_R -distance 25
partitions_from_stand_ins
