set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set notch $::env(PARTITION_NOTCH)
set setback $::env(MEMORY_SETBACK)
set site 0.054

# CODE MEMORIES
# Lane 0 fills the north arm and lane 1 the east arm. Each code memory stands
# beside its notch edge, at the inner end of its arm, with its pin edge (west,
# at R0) facing its lane. The memories block M1 to M4 only, so the wires from
# the notch pins cross them on M5 and M6, and the setback leaves room for the
# pins' vias. Lane 0's memory touches the core's north edge and lane 1's its
# east edge, or its south edge too where the east arm is lower than the
# memory. A third lane's memory stands west of lane 1's along the same notch
# edge, with a channel of two halos between them for lane 1's pin wires, and
# its lane fills the corner of the L.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        lappend memories [list $lane $inst]
    }
}
if {[llength $memories] == 0 || [llength $memories] > 3} {
    utl::error FLW 903 "Expected one to three code memories, found [llength $memories]."
}

foreach item [lsort -integer -index 0 $memories] {
    lassign $item lane inst
    set master [$inst getMaster]
    set macro_width [expr {double([$master getWidth]) / $micron}]
    set macro_height [expr {double([$master getHeight]) / $micron}]
    set halo [lindex $::env(MACRO_PLACE_HALO) 1]
    switch $lane {
        0 {
            set x [expr {floor(($width - $notch - $setback - $macro_width) / $site) * $site}]
            set y [expr {$core_top - $macro_height}]
        }
        1 {
            set x [expr {floor(($core_right - $macro_width) / $site) * $site}]
            set y [expr {max($core_bottom, $height - $notch - $setback - $macro_height)}]
        }
        2 {
            set x [expr {floor(($core_right - 2 * $macro_width - 4 * $halo) / $site) * $site}]
            set y [expr {max($core_bottom, $height - $notch - $setback - $macro_height)}]
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus LOCKED
    utl::report [format "Macros: lane %d memory at (%.3f, %.3f) R0" $lane $x $y]
}
