set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP PADS
# Supply enters from the bumps of the list that sign-off reads too. Each bump
# lands on an M9 pad of its own net. VDD and VSS alternate in a checkerboard,
# so no M9 strap could serve a column of bumps. M9 is at most 2 um wide, so
# a pad is five upright strips of 2 um, 1 um apart, over 14 um.
set pad 16.0
set strips 5
set strip_width 2.0
set strip_space 1.0
set die [$block getDieArea]
set file [open $::env(BUMPS)]
gets $file
set sum_x 0.0
set sum_y 0.0
set count 0
while {[gets $file line] >= 0} {
    lassign [split $line ,] net x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
    set x0 [expr {round(($x - $pad / 2) * $micron)}]
    set y0 [expr {round(($y - $pad / 2) * $micron)}]
    set x1 [expr {round(($x + $pad / 2) * $micron)}]
    set y1 [expr {round(($y + $pad / 2) * $micron)}]
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        utl::error FLW 921 "Bump $net at ($x, $y) lies off the die; the bump list was made for another outline."
    }
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set span [expr {$strips * $strip_width + ($strips - 1) * $strip_space}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set left [expr {$x - $span / 2 + $strip * ($strip_width + $strip_space)}]
        odb::dbSBox_create $wire [$tech findLayer M9] [expr {round($left * $micron)}] $y0 \
            [expr {round(($left + $strip_width) * $micron)}] $y1 STRIPE
    }
}
close $file
if {abs($sum_x / $count - [$die xMax] / 2.0 / $micron) > 0.01 || abs($sum_y / $count - [$die yMax] / 2.0 / $micron) > 0.01} {
    utl::error FLW 922 "The bump array is not centred on the die; write it again with the flow's bumps target."
}

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 serve the rows in the central
# square and the channels, where the partitions leave those layers free. M7
# straps run across the whole die and also feed the partitions, and M8
# straps of both nets stand under every bump pad. With 0.544 um on M7 and
# 1.6 um on M8 the drop at the workload's power was 2.43% on VDD, against
# the top's share of 1.8%, so M8, which carries supply alone, takes straps
# of its widest 2 um at a closer pitch, two thirds of the layer, and M7, at
# most 0.64 um wide, takes twice as many straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.592 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# The pads drawn above join the M8 straps. The via pitch keeps the V8 cuts
# clear of the M9 shapes' spacing rule.
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch 0.114

# NOTCH EDGES
# The top's rails and M5 and M6 straps serve its rows in the notches, but
# stop short of the partitions' notch edges. Where a strap ran on to an
# edge, the partitions' grid below added its own M6 to M7 vias beside the
# core grid's and broke the V6 spacing. The blockages reach from 1 um inside
# the L to the row halo outside it, and are taken out again once the grid
# is built.
source [file join [file dirname [info script]] partition_area.tcl]
set ::notch_blockages {}
set reach [expr {round(1.0 * $micron)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "echo_partition"} {
        continue
    }
    foreach area [notch_edge_strips $inst $reach $reach] {
        foreach layer {M1 M2 M5 M6} {
            lappend ::notch_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area]
        }
    }
}

# PARTITIONS
# The partitions' supply pins are their M6 straps, which the M7 straps
# cross. pdngen puts V6 cuts closer than the deck's V6 spacing unless the
# pitch is given, here and in the core grid. The grid builder cuts the
# rails and straps of the core grid at a block's bounding box, so the
# partitions stand as their stand-ins from here on (placement_outline.tcl),
# and the rows in the notches get their rails.
source [file join [file dirname [info script]] placement_outline.tcl]
partitions_to_stand_ins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells echo_partition_placement
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# MEMORIES
# The memories' supply is on M4 bars across the macro, which the M5 straps
# cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram_256x128} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

