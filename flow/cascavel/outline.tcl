set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
# Flops count at the area of their scan twins. Each partition chain adds an
# end flop, and each top chain a lockup latch at most.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "echo_partition"} {
        set partition $master
        continue
    }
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
foreach {cell count} [list DFFHQNx1_ASAP7_75t_R [expr {4 * $::env(PARTITION_CHAINS)}] DLLx1_ASAP7_75t_R $::env(SCAN_CHAINS)] {
    set master [$db findMaster $cell]
    set cell_area [expr {$cell_area + $count * double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# OUTLINE
# The four partitions take the corners, and the top's logic and memories
# take the central square that their notches and the channels' crossing
# form. The channels are as narrow as the partitions' grid steps allow
# within 10 um.
set part_width [expr {double([$partition getWidth]) / $micron}]
set part_height [expr {double([$partition getHeight]) / $micron}]
set notch $::env(PARTITION_NOTCH)
set channel $::env(TOP_CHANNEL)
set width [expr {2 * $part_width + $channel}]
set height [expr {2 * $part_height + $channel}]
set square [expr {2 * $notch + $channel}]
set needed [expr {($cell_area + $macro_area) / $::env(TOP_UTILIZATION)}]

utl::report [format "Outline: cells %.1f um2 with scan, memories %.1f um2, %.1f um2 needed" $cell_area $macro_area $needed]
utl::report [format "Outline: partition %.3f x %.3f um, notch %.3f um, channel %.3f um, die %.3f x %.3f um" \
    $part_width $part_height $notch $channel $width $height]
utl::report [format "Outline: central square %.3f um on a side, %.1f um2, top at %.1f%%" \
    $square [expr {$square * $square}] [expr {100 * ($cell_area + $macro_area) / ($square * $square)}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
