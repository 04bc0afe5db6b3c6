source [file join [file dirname [info script]] partition_area.tcl]

# The placers, the legalizer, the tap placement, the grid builder and the
# placement check take a fixed block as its bounding box, and would keep
# the top's cells out of the partitions' notches. From the grid to the
# final database each partition therefore takes a stand-in master: the
# rectangle at the outer corner of its L, with the same pins and obstructions
# in the same places. Placement blockages cover the two arms of the L
# (partition_area.tcl), where no rows run. The stand-in's timing views are
# the partition's under the stand-in's name.

# A mirrored copy keeps its pins in place when its origin moves by the
# width or height that the stand-in lacks.
proc swap_partition {inst master} {
    set old [$inst getMaster]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst swapMaster $master
    if {[$inst getOrient] in {MY R180}} {
        set x [expr {$x + [$old getWidth] - [$master getWidth]}]
    }
    if {[$inst getOrient] in {MX R180}} {
        set y [expr {$y + [$old getHeight] - [$master getHeight]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

proc partitions_to_stand_ins {} {
    set block [ord::get_db_block]
    set stand_in [[ord::get_db] findMaster echo_partition_placement]
    if {$stand_in eq "NULL"} {
        read_lef $::env(STAND_IN_LEF)
        set stand_in [[ord::get_db] findMaster echo_partition_placement]
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "echo_partition"} {
            continue
        }
        foreach arm [partition_arms $inst [$inst getMaster]] {
            odb::dbBlockage_create $block {*}$arm
        }
        swap_partition $inst $stand_in
        incr swapped
    }
    utl::report "Partitions: $swapped placed as their stand-ins"
}

proc partitions_from_stand_ins {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster echo_partition]
    set arms {}
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "echo_partition_placement"} {
            continue
        }
        swap_partition $inst $master
        lappend arms {*}[partition_arms $inst $master]
        incr swapped
    }
    set removed 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $arms} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    utl::report "Partitions: $swapped back from their stand-ins, $removed arm blockages removed"
}
