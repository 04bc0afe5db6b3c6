# HOLD ON THE ROUTED LAYOUT
# The repairs after the tree and after global route see estimated wires,
# which read up to 26 ps more hold than sign-off's extraction (run TH2).
# Here the routed layout is extracted as sign-off extracts it, every scene of
# every mode is timed, and each endpoint under the margin gets buffers in
# front of it. The new cells are legalized with every other cell locked and
# routed, and the layout is extracted again, until every endpoint meets the
# margin. A round limit reached with endpoints short stops the stage.
# Scenes of the slow corner, named so by the flow and the scan modes, have a
# margin of their own.
set ::routed_hold_margins [list $::env(ROUTED_HOLD_MARGIN) $::env(ROUTED_HOLD_MARGIN_SLOW)]
set round_limit $::env(ROUTED_HOLD_ROUNDS)
# The hook is sourced inside a procedure, so that the procedures below share
# their variables in the global namespace.
set ::routed_hold_work $::env(OBJECTS_DIR)/routed_hold
file mkdir $::routed_hold_work
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] routed_rounds.tcl]

proc extract_round {round} {
    set work $::routed_hold_work
    set lefs [expr {[info exists ::env(STAND_IN_LEF)] ? $::env(STAND_IN_LEF) : ""}]
    extract_routed $work/round_$round.def $work/round_$round.spef $work/extract_$round.log $lefs $::env(NUM_CORES)
    file delete $work/round_$round.def
}

# Short endpoints and their largest shortfall against the margin, over
# every scene.
proc short_endpoints {} {
    set short {}
    foreach scene [get_scenes] {
        lassign $::routed_hold_margins limit slow_limit
        if {[string match *slow [get_name $scene]]} {
            set limit $slow_limit
        }
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $end endpoint]]
            set shortfall [expr {$limit - [get_property $end slack]}]
            if {![dict exists $short $name] || $shortfall > [dict get $short $name]} {
                dict set short $name $shortfall
            }
        }
    }
    return [lsort -stride 2 -index 1 -real -decreasing $short]
}

proc report_scenes {round} {
    foreach scene [get_scenes] {
        set scene_name [get_name $scene]
        foreach {check delay} {hold min setup max} {
            set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
            set endpoint [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] endpoint]] : ""}]
            puts $::routed_hold_record "scene\t$round\t$scene_name\t$check\t$slack\t$endpoint"
            utl::report "Routed hold: round $round, $scene_name $check [format %.1f $slack] ps at $endpoint"
        }
    }
}

# Every endpoint within 60 ps of hold, by scene, for comparison with
# sign-off's timing.
proc record_endpoints {round} {
    foreach scene [get_scenes] {
        set scene_name [get_name $scene]
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max 60 -group_path_count 100000 -endpoint_path_count 1] {
            puts $::routed_hold_record "endpoint\t$round\t$scene_name\t[get_full_name [get_property $end endpoint]]\t[format %.2f [get_property $end slack]]"
        }
    }
}

# EXTRACTED TIMING
# A SPEF reaches only the scenes that exist when it is read, and the port
# delays count from the registers' mean clock arrival when the constraints
# are read. The scan modes' constraints are therefore read again once their
# scenes hold the extraction, so that every mode counts from extracted
# wires, as in sign-off.
set ::routed_hold_record [open $::env(REPORTS_DIR)/5_routed_hold.tsv w]
set record $::routed_hold_record
extract_round 0
source $::env(SCAN_MODES_TCL)
read_spef $::routed_hold_work/round_0.spef
foreach mode {shift capture} {
    set_mode $mode
    source [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
    set_propagated_clock [all_clocks]
}
set_mode flow
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ROUNDS
# A BUFx2 adds about 10 ps at FF and 20 ps at SS. An endpoint gets as many
# as its shortfall asks, but never more than its setup slack at SS allows.
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_hold 10.0
set buffer_setup 25.0
set added {}
for {set round 0} {1} {incr round} {
    if {$round > 0} {
        extract_round $round
    }
    report_scenes $round
    set setup_slack [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
    if {$setup_slack < 0} {
        close $record
        utl::error FLW 904 "Routed hold: setup slack [format %.1f $setup_slack] ps in round $round"
    }
    set short [short_endpoints]
    dict for {name shortfall} $short {
        puts $record "short\t$round\t$name\t[format %.2f $shortfall]"
    }
    utl::report "Routed hold: round $round, [dict size $short] endpoints under the margin, [llength $added] buffers so far"
    if {$round == 0 || ![dict size $short] || $round >= $round_limit} {
        record_endpoints $round
    }
    if {![dict size $short]} break
    if {$round >= $round_limit} {
        close $record
        utl::error FLW 901 "Routed hold: [dict size $short] endpoints stay under the margin after $round rounds ($::env(REPORTS_DIR)/5_routed_hold.tsv)"
    }

    global_route -start_incremental
    set touched {}
    set new_cells {}
    dict for {name shortfall} $short {
        set pin [get_pins $name]
        if {![llength $pin]} {
            utl::warn FLW 902 "Routed hold: $name is a port and gets no buffer"
            continue
        }
        set count [expr {int(ceil($shortfall / $buffer_hold))}]
        set setup [get_property $pin slack_max]
        set room [expr {int(floor($setup / $buffer_setup))}]
        if {$room < $count} {
            utl::warn FLW 903 "Routed hold: $name takes $room buffers of $count, setup [format %.1f $setup] ps"
            set count $room
        }
        set iterm [$block findITerm $name]
        set box [[$iterm getInst] getBBox]
        set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
        for {set i 0} {$i < $count} {incr i} {
            lassign [insert_hold_buffer $pin $buffer_cell $location hold_routed] inst nets
            lappend new_cells $inst
            lappend touched {*}$nets
        }
        puts $record "buffered\t$round\t$name\t[format %.2f $shortfall]\t$count"
    }
    lappend added {*}$new_cells

    # Only the new cells move.
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
    check_placement

    set drc_report $::env(REPORTS_DIR)/5_routed_hold_drc_$round.rpt
    route_again $touched $drc_report
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts $record "route\t$round\t$violations"
    if {$violations} {
        close $record
        utl::error FLW 905 "Routed hold: $violations routing violations after round $round ($drc_report)"
    }
}

puts $record "result\tbuffers\t[llength $added]"
puts $record "result\trounds\t$round"
puts $record "result\tsetup\t$setup_slack"
close $record
utl::report "Routed hold: [llength $added] buffers in $round rounds, setup [format %.1f $setup_slack] ps"
