set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch [expr {round($::env(PARTITION_NOTCH) * $micron)}]
set notch_x [expr {[$die xMax] - $notch}]
set notch_y [expr {[$die yMax] - $notch}]

# NOTCH ROWS
# Rows above the notch's lower edge end at its west edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $notch_y || [$box xMax] <= $notch_x} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set sites [expr {($notch_x - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}

# NOTCH KEEP-OUT
# The notch belongs to the top, which reaches the pins across it, so no cell,
# signal wire or supply strap of the partition goes there. The routing
# blockage stands 0.15 um off the notch edges, the end-of-line keep-out of
# the pins that end there. With 0.5 um, the partition's wires ran along the
# edges in front of its own pins and shut two of them in for the top's
# router.
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]
set clearance [expr {round($::env(NOTCH_CLEARANCE) * $micron)}]
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_layer} {
        odb::dbObstruction_create $block $layer [expr {$notch_x + $clearance}] [expr {$notch_y + $clearance}] \
            [$die xMax] [$die yMax]
    }
}

# SCAN FLOPS
source [file join [file dirname [info script]] .. .. scripts scan_chains.tcl]
scan_swap $::env(SCAN_EXCLUDE) {}
