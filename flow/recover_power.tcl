# POWER RECOVERY
# Cells on paths with slack to spare are given a higher threshold, then a
# smaller drive, down to the flow's setup margin in every scene that the
# hook times. It runs once the tree is built and every mode repaired, and
# leaves registers, clock network cells and dont_touch cells alone. A slower
# cell only adds hold slack behind it, but a smaller input speeds up its
# driver, so slew, capacitance and hold are repaired again after it.
if {$::env(POWER_RECOVERY) == 0} {
    return
}

proc recovery_figures {} {
    set counts [dict create R 0 L 0 SL 0]
    set area 0.0
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]
                && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            dict incr counts $flavour
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
        }
    }
    sta::redirect_string_begin
    report_power -corner slow -digits 6
    set report [sta::redirect_string_end]
    set total ""
    set leakage ""
    foreach line [split $report "\n"] {
        if {[lindex $line 0] eq "Total" && [llength $line] >= 5} {
            lassign [lrange $line 1 4] internal switching leakage total
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    return [format "%d cells (RVT %d, LVT %d, SLVT %d, SLVT %.1f%%), %.1f um2, power %s W, leakage %s W at the slow corner and the default activity, worst setup slack %.1f ps" \
        $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
        $area $total $leakage [worst_slack -max]]
}

# CANDIDATE MASTERS
# Each usable master by family and threshold, smallest first, so that a
# cell's next size down is the one before it in its list.
set ::recovery_sizes {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {![regexp {^(.+?)x(\d+p?\d*f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive flavour]
                || [llength [get_lib_cells -quiet */$name]] == 0} {
            continue
        }
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            dict lappend ::recovery_sizes $family:$flavour [list [expr {[$master getWidth] * [$master getHeight]}] $name]
        }
    }
}
dict for {key sizes} $::recovery_sizes {
    dict set ::recovery_sizes $key [lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}]
}

proc recovery_choice {master_name step} {
    if {![regexp {^(.+?)x(\d+p?\d*f?)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive flavour]} {
        return ""
    }
    if {$step eq "threshold"} {
        set higher [dict get {SL L L R R {}} $flavour]
        if {$higher eq ""} {
            return ""
        }
        set name [regsub {_ASAP7_75t_(R|L|SL)$} $master_name _ASAP7_75t_$higher]
        set sizes [expr {[dict exists $::recovery_sizes $family:$higher] ? [dict get $::recovery_sizes $family:$higher] : {}}]
        return [expr {$name in $sizes ? $name : ""}]
    }
    set sizes [dict get $::recovery_sizes $family:$flavour]
    set index [lsearch -exact $sizes $master_name]
    return [expr {$index > 0 ? [lindex $sizes [expr {$index - 1}]] : ""}]
}

# A cell takes part if it is combinational, free to change and on no clock
# network, and its slack is that of its outputs.
proc recovery_slack {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return ""
    }
    set slack ""
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]] > 0} {
            return ""
        }
        if {[get_property $pin direction] eq "output"} {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack eq "INF" || $pin_slack > 1e29} {
                set pin_slack 1e6
            }
            set slack [expr {$slack eq "" ? $pin_slack : min($slack, $pin_slack)}]
        }
    }
    return $slack
}

# SWAP BY SLACK
# Each pass changes every cell whose slack is above the margin by the guard.
# It then gives back the old master to every changed cell on a net of a
# path that ends under the setup or the hold margin, until no such path is
# left. A changed load counts too, since its smaller input and its moved
# pins change the timing of the net that drives it.
proc recovery_restore {changed pins} {
    upvar 1 $changed cells
    set restored 0
    foreach pin $pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $cells $name]} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $cells $name]] 0]
            dict unset cells $name
            incr restored
        }
    }
    return $restored
}

proc recovery_pass {step guard} {
    set margin $::env(SETUP_SLACK_MARGIN)
    set hold_margin $::env(HOLD_SLACK_MARGIN)
    set floor [expr {min([worst_slack -max], $margin)}]
    set changed {}
    foreach cell [get_cells *] {
        set slack [recovery_slack $cell]
        if {$slack eq "" || $slack < $margin + $guard} {
            continue
        }
        set old [get_property $cell ref_name]
        set new [recovery_choice $old $step]
        if {$new ne ""} {
            dict set changed [get_full_name $cell] $old
            replace_cell $cell [lindex [get_lib_cells */$new] 0]
        }
    }
    set kept [dict size $changed]
    for {set round 0} {$round < 20} {incr round} {
        if {$step eq "size"} {
            estimate_parasitics -global_routing
        }
        set restored 0
        foreach path [concat \
                [find_timing_paths -path_delay max -scenes [get_scenes] -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] \
                [find_timing_paths -path_delay min -scenes [get_scenes] -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]] {
            set pins {}
            foreach point [get_property $path points] {
                foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
                    lappend pins {*}[get_pins -quiet -of_objects $net]
                }
            }
            incr restored [recovery_restore changed $pins]
        }
        incr kept -$restored
        if {$restored == 0} {
            break
        }
    }

    # Giving back one change can push another path under the margin, so a
    # pass that still ends under it is taken back whole.
    if {$step eq "size"} {
        estimate_parasitics -global_routing
    }
    if {[worst_slack -max] < $floor} {
        set worst [lindex [find_timing_paths -path_delay max -scenes [get_scenes] -group_path_count 1 -sort_by_slack] 0]
        utl::report [format "Recovery: %s pass at %.0f ps left %.1f ps at %s after %d rounds, taken back" \
            $step $guard [worst_slack -max] [get_full_name [get_property $worst endpoint]] $round]
        set pins {}
        foreach name [dict keys $changed] {
            lappend pins [lindex [get_pins -of_objects [get_cells $name]] 0]
        }
        recovery_restore changed $pins
        set kept 0
        if {$step eq "size"} {
            estimate_parasitics -global_routing
        }
    }
    utl::report [format "Recovery: %s pass at %.0f ps over the margin, %d cells changed, worst setup slack %.1f ps" \
        $step $guard $kept [worst_slack -max]]
}

utl::report "Recovery: before, [recovery_figures]"

global_route -start_incremental
foreach guard {60 40 25 15} {
    recovery_pass threshold $guard
}
foreach guard {60 40 25} {
    recovery_pass size $guard
}

# Slew, capacitance and hold only: a setup repair here aims beyond the
# margin and would take most of the recovery back.
repair_design_helper
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

utl::report "Recovery: after, [recovery_figures]"
