source [file join [file dirname [info script]] .. .. scripts scan_chains.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# FIRST PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    source [file join [file dirname [info script]] placement_outline.tcl]
    partitions_to_stand_ins
    global_placement -density $::env(PLACE_DENSITY)
}

# TOP CHAINS
# The top's chains end on rising-edge flops, which meet the scan output
# budget, so they need no lockup latch at the end.
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_FIRST_PORT) 0 3.0 $::env(SCAN_CHAIN_FILE).top

# PARTITION CHAIN ENDS
# Each partition chain ends on a lockup latch that passes its bit at the
# falling edge, too late for the scan output budget, so it enters one
# rising-edge flop before its scan_out pin. The flop starts by the pin, and
# the placer takes it towards the partition. Chain j of partition p leaves
# on scan_out[6p + j].
set chains $::env(PARTITION_CHAINS)
set order {}
set file [open $::env(PARTITION_SCAN_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position instance cell inverted
    dict lappend order $chain [list $instance $cell $inverted]
}
close $file

set clock [[$block findBTerm core_clk] getNet]
set end_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
# The order after the tree replaces this file and keeps it as
# scan_chains_placed.tsv, which a new placement makes stale.
file delete [file rootname $::env(SCAN_CHAIN_FILE)]_placed.tsv
set handoff [open $::env(SCAN_CHAIN_FILE) w]
puts $handoff "chain\tposition\tinstance\tcell\tinverted"
set partition 0
foreach name {u_part_sw u_part_se u_part_nw u_part_ne} {
    set inst [$block findInst $name]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [expr {$chains * $partition + $chain}]
        set net [scan_net_of [$inst findITerm "scan_out\[$chain\]"] "${name}_scan_out_$chain"]
        scan_free_output "scan_out\[$port\]"
        set flop [odb::dbInst_create $block $end_master "scan_end_$port"]
        [$flop findITerm D] connect $net
        [$flop findITerm CLK] connect $clock
        set out [odb::dbNet_create $block "scan_end_${port}_q"]
        [$flop findITerm QN] connect $out
        set pin [scan_centre [$block findBTerm "scan_out\[$port\]"]]
        $flop setLocation [expr {round([lindex $pin 0] * [$block getDbUnitsPerMicron])}] [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
        $flop setPlacementStatus PLACED
        scan_join $out "scan_out\[$port\]"

        set position 0
        set inverted 0
        foreach element [dict get $order $chain] {
            lassign $element instance cell inverted
            puts $handoff "$port\t[incr position]\t$name/$instance\t$cell\t$inverted"
        }
        puts $handoff "$port\t[incr position]\tscan_end_$port\tDFFHQNx1_ASAP7_75t_R\t[expr {1 - $inverted}]"
    }
    incr partition
}

# The top's own chains follow under their port numbers.
set file [open $::env(SCAN_CHAIN_FILE).top]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position instance cell inverted
    puts $handoff "[expr {$chain + $::env(SCAN_FIRST_PORT)}]\t$position\t$instance\t$cell\t$inverted"
}
close $file
file delete $::env(SCAN_CHAIN_FILE).top
close $handoff
utl::report "Scan: [expr {4 * $chains}] partition chain ends, hand-off in $::env(SCAN_CHAIN_FILE)"

# SUPPLIES
# The lockup latches and end flops are new cells, so the global supply
# rules are applied once more.
global_connect
