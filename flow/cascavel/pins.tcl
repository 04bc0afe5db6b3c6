set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CHANNEL MOUTHS
# Only M7 crosses a partition, so each edge's ports sit where its channel
# meets the die edge.
set partition [[ord::get_db] findMaster echo_partition]
set mouth_x [$partition getWidth]
set mouth_y [$partition getHeight]
set mouth_x_end [expr {[$die xMax] - [$partition getWidth]}]
set mouth_y_end [expr {[$die yMax] - [$partition getHeight]}]

# GROUPS
# The west mouth is too narrow for all of its pins on one layer, so the
# read channel takes M6.
set west_groups {
    clocks {axi_clk core_rst_n axi_rst_n trigger}
    write {s_axi_awaddr* s_axi_awvalid s_axi_awready s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_bready}
}
set west_upper_groups {
    read {s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid s_axi_rready}
}
set east_groups {
    dac {dac_valid dac_i* dac_q*}
}
set south_groups {
    clock {core_clk}
    tap {tck trst_n tms tdi tdo}
    scan {scan_en test_mode scan_in* scan_out*}
}

source [file join [file dirname [info script]] .. pin_groups.tcl]

set ::pins_assigned {}
set west [pin_groups $block $west_groups]
set west_upper [pin_groups $block $west_upper_groups]
set east [pin_groups $block $east_groups]
set south [pin_groups $block $south_groups]
foreach pin [$block getBTerms] {
    if {[$pin getSigType] ni {POWER GROUND} && [$pin getName] ni $::pins_assigned} {
        utl::error FLW 911 "Port [$pin getName] belongs to no pin group."
    }
}

# SLOTS
# Pins take every second track of the mouth, groups four tracks apart, and
# the whole set is centred in the mouth.
proc pin_slots {tracks start end groups} {
    set usable {}
    foreach track $tracks {
        if {$track > $start && $track < $end} {
            lappend usable $track
        }
    }
    set needed 0
    foreach {group members} $groups {
        incr needed [expr {2 * [llength $members] + 2}]
    }
    set index [expr {([llength $usable] - $needed) / 2}]
    if {$index < 0} {
        utl::error FLW 912 "The channel mouth has too few tracks for its pins."
    }
    set slots {}
    foreach {group members} $groups {
        foreach member $members {
            lappend slots $member [lindex $usable $index]
            incr index 2
        }
        incr index 2
    }
    return $slots
}

set length 0.3
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m4_width [expr {[$m4 getWidth] / double($micron)}]
set m5_width [expr {[$m5 getWidth] / double($micron)}]
set tracks [[$block findTrackGrid $m4] getGridY]
foreach {name y} [pin_slots $tracks $mouth_y $mouth_y_end $west] {
    place_pin -pin_name $name -layer M4 -location [list [expr {$length / 2}] [expr {double($y) / $micron}]] \
        -pin_size [list $length $m4_width]
}
foreach {name y} [pin_slots $tracks $mouth_y $mouth_y_end $east] {
    place_pin -pin_name $name -layer M4 -location [list [expr {double([$die xMax]) / $micron - $length / 2}] [expr {double($y) / $micron}]] \
        -pin_size [list $length $m4_width]
}
set m6 [$tech findLayer M6]
set m6_width [expr {[$m6 getWidth] / double($micron)}]
set tracks [[$block findTrackGrid $m6] getGridY]
foreach {name y} [pin_slots $tracks $mouth_y $mouth_y_end $west_upper] {
    place_pin -pin_name $name -layer M6 -location [list [expr {$length / 2}] [expr {double($y) / $micron}]] \
        -pin_size [list $length $m6_width]
}
set tracks [[$block findTrackGrid $m5] getGridX]
foreach {name x} [pin_slots $tracks $mouth_x $mouth_x_end $south] {
    place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $micron}] [expr {$length / 2}]] \
        -pin_size [list $m5_width $length]
}

utl::report "Pins: [llength [concat {*}[dict values $west] {*}[dict values $west_upper]]] west, [llength [concat {*}[dict values $east]]] east, [llength [concat {*}[dict values $south]]] south"
