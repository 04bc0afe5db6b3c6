source [file join [file dirname [info script]] .. scripts spare_cells.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# CELLS
# Every spare master must be one that the flow may use.
foreach {function master_name inputs} $::spare_group {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master_name]} {
            utl::error FLW 901 "Spares: $master_name is barred by DONT_USE ($pattern)"
        }
    }
    if {[$db findMaster $master_name] eq "NULL"} {
        utl::error FLW 902 "Spares: no master $master_name"
    }
}

# GRID
# A group stands at each grid point whose footprint lies on rows and keeps
# its clearance from every block and hard blockage, so the groups cover
# exactly the rows that the level's logic stands on.
set pitch [expr {round($::env(SPARE_PITCH) * $micron)}]
set halo [expr {round($::env(SPARE_CLEARANCE) * $micron)}]
set ::spare_reach_x [expr {round(1.5 * $micron)}]
set ::spare_reach_y [expr {round(0.54 * $micron)}]
set ::spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set ::spare_keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::spare_keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc row_at {x y} {
    foreach row $::spare_rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $row
        }
    }
    return ""
}

proc spare_site_free {x y} {
    foreach corner [list [list [expr {$x - $::spare_reach_x}] [expr {$y - $::spare_reach_y}]] [list [expr {$x + $::spare_reach_x}] [expr {$y - $::spare_reach_y}]] \
                        [list [expr {$x - $::spare_reach_x}] [expr {$y + $::spare_reach_y}]] [list [expr {$x + $::spare_reach_x}] [expr {$y + $::spare_reach_y}]]] {
        if {[row_at {*}$corner] eq ""} {
            return 0
        }
    }
    foreach box $::spare_keep_out {
        lassign $box x0 y0 x1 y1
        if {$x + $::spare_reach_x > $x0 && $x - $::spare_reach_x < $x1 && $y + $::spare_reach_y > $y0 && $y - $::spare_reach_y < $y1} {
            return 0
        }
    }
    return 1
}

set core [$block getCoreArea]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[spare_site_free $x $y]} {
            lappend points [list $x $y]
        }
    }
}

# GROUPS
# The gates of a group stand side by side in two rows at its grid point,
# and the legalizer takes them to free sites. Each input goes to the group's
# own tie cell of the level given in the list, and no output is wired. The
# tie nets are named apart from the tie cells, since a netlist reader takes
# a cell and a net of one name as a clash.
set group 0
foreach point $points {
    lassign $point x y
    set name "$::spare_prefix$group"
    set row [row_at $x $y]
    set row_y [lindex $row 1]
    set row_height [expr {[lindex $row 3] - [lindex $row 1]}]
    set ties {}
    foreach {level master_name pin} {low TIELOx1_ASAP7_75t_R L high TIEHIx1_ASAP7_75t_R H} {
        set tie [odb::dbInst_create $block [$db findMaster $master_name] ${name}_tie_$level]
        set net [odb::dbNet_create $block ${name}_$level]
        [$tie findITerm $pin] connect $net
        dict set ties $level [list $tie $net]
    }

    set cells [list [lindex [dict get $ties low] 0] [lindex [dict get $ties high] 0]]
    foreach {function master_name inputs} $::spare_group {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$function]
        foreach {pin level} $inputs {
            [$inst findITerm $pin] connect [lindex [dict get $ties $level] 1]
        }
        lappend cells $inst
    }

    set half [expr {([llength $cells] + 1) / 2}]
    foreach line [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] offset {0 1} {
        set width 0
        foreach inst $line {
            incr width [[$inst getMaster] getWidth]
        }
        set line_x [expr {$x - $width / 2}]
        set line_row [row_at $x [expr {$row_y + $offset * $row_height}]]
        if {$line_row eq ""} {
            set line_row $row
        }
        foreach inst $line {
            $inst setOrient [lindex $line_row 4]
            $inst setLocation $line_x [lindex $line_row 1]
            $inst setPlacementStatus PLACED
            incr line_x [[$inst getMaster] getWidth]
        }
    }
    incr group
}
global_connect

# Repair and the buffer removal before each placement would resize or remove
# gates that drive nothing. The flops stay free, since a dont_touch flop
# stops the tree builder, and their clock on a tie cell keeps them off every
# clock tree and timing path.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::spare_prefix* $name] && ![[$inst getMaster] isSequential]} {
        lappend touched $name
    }
}
set_dont_touch [get_cells $touched]

set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP PRE_ENDCAP POST_ENDCAP}
            && ![string match $::spare_prefix* [$inst getName]]} {
        incr logic
    }
}
set spares [expr {$group * ([llength $::spare_group] / 3 + 2)}]
utl::report [format "Spares: %d groups on a %.2f um grid, %d cells, %.2f%% of %d logic cells" \
    $group [expr {$pitch / double($micron)}] $spares [expr {100.0 * $spares / $logic}] $logic]
