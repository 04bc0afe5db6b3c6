set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
# Each flop counts at the area of the scan flop that takes its place after the
# floorplan, and each chain adds its lockup latch.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set latch [$db findMaster DLLx1_ASAP7_75t_R]
set latch_area [expr {double([$latch getWidth]) * [$latch getHeight] / $micron / $micron}]
set cell_area [expr {$cell_area + $::env(SCAN_CHAINS) * $latch_area}]

# OUTLINE
# The L is a W x H box less an N x N notch at its north-east corner, and its
# core stands a margin m inside the die, so that no rail reaches the die edge
# and the supply pins stay on M6. H is the nearest multiple of 8.64 um to the
# side of a square L, and W the narrowest multiple of 1.728 um that keeps the
# core's L, (W - 2m)(H - 2m) - (N - m)^2, at or under the target utilization.
set row_step 8.64
set column_step 1.728
set margin $::env(CORE_MARGIN)
set notch $::env(PARTITION_NOTCH)
set l_area [expr {($cell_area + $macro_area) / $::env(PARTITION_UTILIZATION)}]
set notch_area [expr {($notch - $margin) * ($notch - $margin)}]
set height [expr {round((sqrt($l_area + $notch_area) + 2 * $margin) / $row_step) * $row_step}]
set width [expr {ceil((($l_area + $notch_area) / ($height - 2 * $margin) + 2 * $margin) / $column_step - 1e-9) * $column_step}]
utl::report [format "Outline: the rule gives %.3f x %.3f um" $width $height]

# The outline stays as it was set at RTL freeze, so that the chip's
# integration keeps its partition pins, channels and bumps.
if {[info exists ::env(PARTITION_OUTLINE)]} {
    lassign $::env(PARTITION_OUTLINE) width height
}
set core_l [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_area}]
set utilization [expr {($cell_area + $macro_area) / $core_l}]

utl::report [format "Outline: cells %.1f um2 with scan, macros %.1f um2, L %.1f um2 needed" $cell_area $macro_area $l_area]
utl::report [format "Outline: die %.3f x %.3f um, notch %.3f um, core L %.1f um2 at %.1f%%" \
    $width $height $notch $core_l [expr {100 * $utilization}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
