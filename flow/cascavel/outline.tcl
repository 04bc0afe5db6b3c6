set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
# Flops count at the area of their scan twins. Each partition chain adds an
# end flop, and each top chain a lockup latch at most.
set cell_area 0.0
set macro_area 0.0
set widest 0.0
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
        set widest [expr {max($widest, double([$master getWidth]) / $micron)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach {cell count} [list DFFHQNx1_ASAP7_75t_R [expr {4 * $::env(PARTITION_CHAINS)}] DLLx1_ASAP7_75t_R $::env(SCAN_CHAINS)] {
    set master [$db findMaster $cell]
    set cell_area [expr {$cell_area + $count * double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# OUTLINE
# The four partitions take the corners and the top's logic and memories
# take the channels between them. The placer and the placement check count a
# block as its whole bounding box, so the partitions' notches cannot hold the
# top's cells, and the channels are made wide enough instead. The channel
# width w is the least multiple of 8.64 um whose cross of channels holds the
# top at the target utilization and whose arms take the widest memory with
# its halos.
set part_width [expr {double([$partition getWidth]) / $micron}]
set part_height [expr {double([$partition getHeight]) / $micron}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set needed [expr {($cell_area + $macro_area) / $::env(TOP_UTILIZATION)}]
set channel $::env(TOP_CHANNEL)
if {$channel eq ""} {
    set channel 8.64
    while {1} {
        set width [expr {2 * $part_width + $channel}]
        set height [expr {2 * $part_height + $channel}]
        set cross [expr {($width + $height) * $channel - $channel * $channel}]
        if {$cross >= $needed && $channel >= $widest + 2 * $halo} {
            break
        }
        set channel [expr {$channel + 8.64}]
    }
}
set width [expr {2 * $part_width + $channel}]
set height [expr {2 * $part_height + $channel}]
set cross [expr {($width + $height) * $channel - $channel * $channel}]

utl::report [format "Outline: cells %.1f um2 with scan, memories %.1f um2, %.1f um2 needed" $cell_area $macro_area $needed]
utl::report [format "Outline: partition %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um" \
    $part_width $part_height $channel $width $height]
utl::report [format "Outline: channels %.1f um2, top at %.1f%%" $cross [expr {100 * ($cell_area + $macro_area) / $cross}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
set ::env(TOP_CHANNEL) $channel
