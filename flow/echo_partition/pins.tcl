set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch [expr {round($::env(PARTITION_NOTCH) * $micron)}]
set notch_x [expr {[$die xMax] - $notch}]
set notch_y [expr {[$die yMax] - $notch}]

# GROUPS
# Groups run along each notch edge from the inner corner outward. The west
# edge of the notch takes the parameter bus and the code memory access, the
# south edge the clock, the sums and the test ports.
set west_groups {
    pulse {pulse_start pulse_commit cfg_run cfg_code_length*}
    parameters {param_*}
    code {code_req code_write code_lane* code_addr* code_wdata* code_rvalid code_rdata*}
}
set south_groups {
    clock {core_clk core_rst_n}
    sums {sum_valid sum_i* sum_q*}
    bist {bist_*}
    scan {scan_en test_mode scan_in* scan_out*}
}

source [file join [file dirname [info script]] .. pin_groups.tcl]

set ::pins_assigned {}
set west [pin_groups $block $west_groups]
set south [pin_groups $block $south_groups]
foreach pin [$block getBTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$pin getName] ni $::pins_assigned} {
        utl::error FLW 901 "Port [$pin getName] belongs to no pin group."
    }
}

# SLOTS
# Pins take every second track, counted from the inner corner, with four
# tracks between groups. They keep 2 um clear of the corner, where the wires
# of both edges turn and global route overflowed once the notch was closed
# to the partition's wires right up to its edges.
proc pin_slots {tracks start end count_per_group} {
    set slots {}
    set index 0
    while {$index < [llength $tracks] && [lindex $tracks $index] < $start} {
        incr index
    }
    foreach count $count_per_group {
        set group {}
        for {set i 0} {$i < $count} {incr i} {
            if {$index >= [llength $tracks] || [lindex $tracks $index] > $end} {
                utl::error FLW 902 "The notch edge has too few tracks for its pins."
            }
            lappend group [lindex $tracks $index]
            incr index 2
        }
        lappend slots $group
        incr index 2
    }
    return $slots
}

proc pin_counts {groups} {
    set counts {}
    foreach {group members} $groups {
        lappend counts [llength $members]
    }
    return $counts
}

# Pins are 0.3 um long, inside the partition, and end on the notch edge.
set length 0.3

set layer [$tech findLayer M4]
set tracks [[$block findTrackGrid $layer] getGridY]
set corner_clearance [expr {round(2.0 * $micron)}]
set slots [pin_slots $tracks [expr {$notch_y + $corner_clearance}] [$die yMax] [pin_counts $west]]
set edge [expr {double($notch_x) / $micron}]
foreach {group members} $west group_slots $slots {
    foreach name $members y $group_slots {
        place_pin -pin_name $name -layer M4 -location [list [expr {$edge - $length / 2}] [expr {double($y) / $micron}]] \
            -pin_size [list $length [expr {[$layer getWidth] / double($micron)}]]
    }
}

set layer [$tech findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]
set slots [pin_slots $tracks [expr {$notch_x + $corner_clearance}] [$die xMax] [pin_counts $south]]
set edge [expr {double($notch_y) / $micron}]
foreach {group members} $south group_slots $slots {
    foreach name $members x $group_slots {
        place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $micron}] [expr {$edge - $length / 2}]] \
            -pin_size [list [expr {[$layer getWidth] / double($micron)}] $length]
    }
}

utl::report "Pins: [llength [concat {*}[dict values $west]]] on the notch's west edge, [llength [concat {*}[dict values $south]]] on its south edge"
