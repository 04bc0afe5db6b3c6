set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set site 0.054

# place_macro moves a block by up to a track so that its pins land on the
# routing tracks.
proc place_block {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] x_placed y_placed
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    utl::report [format "Macros: %s at (%.3f, %.3f) %s" [$inst getName] \
        [expr {double($x_placed) / $micron}] [expr {double($y_placed) / $micron}] $orient]
}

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
    place_block [$block findInst $name] $x $y $orient
}

# PIN BAND
# The partitions' own wires and vias fill the 0.8 um band along their notch
# edges, where their abstracts give them exactly. The top's wires land on
# the pins there on the pins' own layers, and the top's vias stay out of the
# band, since a via beside a partition via of the pin's own net broke V4
# spacing (SO7). The partitions' via cuts also reach up to 0.024 um past
# their notch edges, and a top via 0.024 um beyond one broke V4 spacing
# again (SO14), so the band runs 0.2 um out into the notch too.
source [file join [file dirname [info script]] partition_area.tcl]
set tech [ord::get_db_tech]
set band [expr {round(0.8 * $micron)}]
set reach [expr {round(0.2 * $micron)}]
foreach name [dict keys $corners] {
    foreach area [notch_edge_strips [$block findInst $name] $band $reach] {
        foreach layer {V2 V3 V4 V5} {
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area
        }
    }
}

set channel [expr {$width - 2 * $part_width}]
set centre_x [expr {$part_width + $channel / 2}]
set centre_y [expr {$part_height + $channel / 2}]

# MEMORIES
# The memories stand in two columns across the middle of the central square,
# clear of the partitions' pins, which lie near its corners. The target and
# antenna-pattern tables stand one above the other west of the vertical
# channel, with their pin edges facing the parameter engine and the AXI slave
# in the square's west half. The clutter profile stands east of the channel,
# its pin edge facing the channel, where its address and data wires rise to
# M5 and cross the tables, and the adder tree and the DAC registers take the
# east half. place_macro refuses a memory inside a partition's bounding box,
# so the partitions stand as their stand-ins meanwhile
# (placement_outline.tcl).
source [file join [file dirname [info script]] placement_outline.tcl]
partitions_to_stand_ins
set memories {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        dict set memories [[$inst getMaster] getName] $inst
    }
}
set table_east [expr {$centre_x - $channel / 2}]
set places [list \
    fakeram_256x128 [list [expr {$centre_x + $channel / 2}] centre] \
    fakeram_256x64 [list $table_east above] \
    fakeram7_256x32 [list $table_east below]]
lassign [macro_size [dict get $memories fakeram_256x64]] table_width
foreach {master place} $places {
    lassign $place x where
    set inst [dict get $memories $master]
    lassign [macro_size $inst] macro_width macro_height
    if {$master ne "fakeram_256x128"} {
        set x [expr {$x - $table_width}]
    }
    set x [expr {floor($x / $site) * $site}]
    switch $where {
        centre {
            set y [expr {$centre_y - $macro_height / 2}]
        }
        above {
            set y [expr {$centre_y + $halo}]
        }
        below {
            set y [expr {$centre_y - $halo - $macro_height}]
        }
    }
    set y [expr {round($y / 0.27) * 0.27}]
    place_block $inst $x $y R0
}

partitions_from_stand_ins
