set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set site 0.054

proc macro_size {inst} {
    set master [$inst getMaster]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# PARTITIONS
# One partition in each corner, mirrored so that every notch faces the
# centre.
set corners {
    u_part_sw {R0 0 0}
    u_part_se {MY 1 0}
    u_part_nw {MX 0 1}
    u_part_ne {R180 1 1}
}
lassign [macro_size [$block findInst u_part_sw]] part_width part_height
foreach {name place} $corners {
    lassign $place orient east north
    set x [expr {$east ? $width - $part_width : 0}]
    set y [expr {$north ? $height - $part_height : 0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus LOCKED
    utl::report [format "Macros: %s at (%.3f, %.3f) %s" $name $x $y $orient]
}

# PIN BAND
# The partitions' own wires and vias fill the 0.8 um band along their notch
# edges, where their abstracts give them exactly. The top's wires land on
# the pins there on the pins' own layers, and the top's vias stay out of the
# band, since a via beside a partition via of the pin's own net broke V4
# spacing (SO7).
source [file join [file dirname [info script]] partition_area.tcl]
set tech [ord::get_db_tech]
set notch [expr {round($::env(PARTITION_NOTCH) * $micron)}]
set band [expr {round(0.8 * $micron)}]
foreach name [dict keys $corners] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set notch_x [expr {[$master getWidth] - $notch}]
    set notch_y [expr {[$master getHeight] - $notch}]
    set strips [list \
        [list [expr {$notch_x - $band}] [expr {$notch_y - $band}] $notch_x [$master getHeight]] \
        [list [expr {$notch_x - $band}] [expr {$notch_y - $band}] [$master getWidth] $notch_y]]
    foreach strip $strips {
        set area [partition_area $inst {*}$strip]
        foreach layer {V2 V3 V4 V5} {
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area
        }
    }
}

set channel [expr {$width - 2 * $part_width}]
set centre_x [expr {$part_width + $channel / 2}]
set centre_y [expr {$part_height + $channel / 2}]

# MEMORIES
# The clutter profile stands in the north arm of the channel cross, above
# the crossing, where clutter_gen meets the adder tree. The target and
# antenna-pattern tables stand in the south arm below the crossing, near the
# inner end of the west arm, which holds the AXI slave and the parameter
# engine. Their pin edges face west, towards the parameter engine.
#
# The arm beside a memory is too narrow for rows, so a memory's input
# multiplexers stand in rows at one of its ends, and both tables have their
# write data pins in their upper half. Each table therefore stands one step
# of the 8.64 um grid below the crossing or the table above it, which leaves
# it rows of its own just above its pins. The clutter profile stands the same
# step above the crossing, which adds rows next to the crossing, where most
# of the top's logic meets.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "echo_partition"} {
        dict set memories [[$inst getMaster] getName] $inst
    }
}
set places [list \
    fakeram_256x128 {above} \
    fakeram_256x64 {below} \
    fakeram7_256x32 {below_second}]
set grid 8.64
set below_y [expr {$part_height}]
foreach {master where} $places {
    set inst [dict get $memories $master]
    lassign [macro_size $inst] macro_width macro_height
    set x [expr {floor(($centre_x - $macro_width / 2) / $site) * $site}]
    switch $where {
        above {
            set y [expr {$part_height + $channel + $halo + $grid}]
        }
        below {
            set y [expr {$part_height - $macro_height - $halo - $grid}]
            set below_y $y
        }
        below_second {
            set y [expr {$below_y - $macro_height - 2 * $halo - $grid}]
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus LOCKED
    utl::report [format "Macros: %s at (%.3f, %.3f) R0" [$inst getName] $x $y]
}
