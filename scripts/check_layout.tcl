set design $::env(DESIGN)

# LIMITS
# The specification's targets, the clock trees' in ps at the slow corner.
# The environment may override each.
set limits [dict create SLVT_LIMIT 35.0 CLOCK_SKEW_LIMIT 25.0 PARTITION_PIN_LIMIT 10.0 PARTITION_OFFSET_LIMIT 20.0 SPARE_LIMIT 2.0]
dict for {name value} $limits {
    if {[info exists ::env($name)]} {
        dict set limits $name $::env($name)
    }
}
set slvt_limit [dict get $limits SLVT_LIMIT]
set skew_limit [dict get $limits CLOCK_SKEW_LIMIT]

set failures {}
proc fail {reason} {
    puts "FAIL $reason"
    lappend ::failures $reason
}

# LAYOUT
foreach library $::env(LIBERTY) {
    read_liberty $library
}
if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
} else {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
}
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    fail "the layout holds [$block getName], not $design"
}

# THRESHOLD MIX
# Logic cells only: taps (LEF class CORE WELLTAP), fill and decap (CORE
# SPACER), macros and spare cells are left out.
source [file join [file dirname [info script]] spare_cells.tcl]
set flavours [dict create R 0 L 0 SL 0]
set physical 0
set blocks {}
set unknown {}
set spares {}
# Spares that a metal-only change has taken serve as logic now. The change's
# record lists them, one line each: spare NAME ...
source [file join [file dirname [info script]] spares_taken.tcl]
set taken [spares_taken]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend blocks [$master getName] [$inst getName]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP PRE_ENDCAP POST_ENDCAP}} {
        incr physical
    } elseif {[string match $::spare_prefix* [$inst getName]] && ![dict exists $taken [$inst getName]]} {
        lappend spares $inst
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    } else {
        lappend unknown [$master getName]
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "cells: %d logic cells (RVT %d, LVT %d, SLVT %d), leaving out %d taps, fill and decap, %d spare cells and %d macros" \
    $cells [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $physical [llength $spares] \
    [llength [concat {*}[dict values $blocks]]]]
if {[llength $unknown] > 0} {
    fail "[llength $unknown] cells have no known threshold, first [lindex $unknown 0]"
}
if {$cells == 0} {
    fail "no logic cell found"
} else {
    set share [expr {100.0 * [dict get $flavours SL] / $cells}]
    puts [format "slvt: %.1f%% of logic cells, limit %.1f%%" $share $slvt_limit]
    if {$share > $slvt_limit} {
        fail [format "SLVT share %.1f%% over %.1f%%" $share $slvt_limit]
    }
}

# TIMING
# Slow corner, functional mode. A layout without extraction has no built tree
# to time, so its clocks stay ideal and the check fails.
read_sdc $::env(SDC)
# In the top the partition's clock pin is driven by the top's own clock
# buffer, whose delay the pin's arrival there holds already. The partition's
# insertion is therefore taken from its pin at the slew of the top's tree
# and without the mode's driving cell, which added a BUFx2's 46 ps to it
# (run NT5: 276.6 ps through the driving cell, 230.4 ps from an ideal edge,
# 248.5 ps at 50 ps of slew).
if {[info exists ::env(CLOCK_PIN_SLEW)]} {
    set_input_transition $::env(CLOCK_PIN_SLEW) [get_ports core_clk]
}
set propagated 0
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
    set propagated 1
    puts "timing: slow corner, functional mode, clocks propagated over the extracted parasitics"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
} else {
    fail "clocks are ideal, since no parasitics were given"
}

# Latency of a clock pin for one edge of its clock, midway between early and
# late arrival, whichever way the pin itself switches. Unreadable arrivals
# give an empty result. An ideal clock has none, whatever delay the port's
# driver shows on an unbuffered clock net.
proc latency {pin clock edge} {
    set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "v"}]]]
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    set head "([get_name $clock] $edge) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] "%s f %s" rise fall] != 2} {
        return {}
    }
    set found {}
    foreach window [list $rise $fall] {
        if {[scan $window %f:%f early late] == 2} {
            lappend found [expr {($early + $late) / 2 - $offset}]
        }
    }
    if {[llength $found] == 0} {
        return {}
    }
    if {!$::propagated} {
        return 0.0
    }
    return [tcl::mathfunc::max {*}$found]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Nets that reach a clock pin must carry extracted parasitics, or the
# figures are not the layout's.
proc check_annotation {pins} {
    if {!$::propagated} {
        return
    }
    set nets {}
    foreach net [get_nets -of_objects $pins] {
        dict set nets [get_full_name $net] $net
    }
    set missing 0
    foreach net [dict values $nets] {
        foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                            [get_ports -quiet -of_objects $net]] {
            if {[dict exists $::unannotated [string map {\\ {}} [get_full_name $driver]]]} {
                incr missing
            }
        }
    }
    return $missing
}

# CLOCK INSERTION AND SKEW
# A register that case analysis shuts off from one of its clocks counts under
# the clock that reaches it.
set memory_masters [lsearch -all -inline -not [dict keys $blocks] echo_partition]
set register_means {}
set register_ranges {}
set timed {}
set untimed {}
foreach clock [get_clocks *] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set port_latency [latency [lindex [get_property $clock sources] 0] $clock ^]
    set registers {}
    set memories {}
    foreach {edge option} {^ -rise_clock v -fall_clock} {
        foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[get_property $cell is_clock_gate] || $master eq "echo_partition"} {
                continue
            }
            set value [latency $pin $clock $edge]
            if {$value eq ""} {
                dict set untimed [get_full_name $pin] $name
                continue
            }
            dict set timed [get_full_name $pin] $name
            if {$master in $memory_masters} {
                lappend memories $value
            } else {
                lappend registers $value
            }
        }
    }
    if {[llength $registers] == 0} {
        fail "$name reaches no register"
        continue
    }
    lassign [summary $registers] low mean high
    dict set register_means $name $mean
    dict set register_ranges $name [list $low $high]
    puts [format "clock %s: %d registers at %.1f min, %.1f mean, %.1f max ps, skew %.1f ps, limit %.1f ps" \
        $name [llength $registers] $low $mean $high [expr {$high - $low}] $skew_limit]
    if {$propagated && $high - $low > $skew_limit} {
        fail [format "%s registers spread over %.1f ps, over %.1f ps" $name [expr {$high - $low}] $skew_limit]
    }
    if {$port_latency ne ""} {
        puts [format "clock %s: port at %.1f ps, insertion from the port %.1f ps mean" \
            $name $port_latency [expr {$mean - $port_latency}]]
    }
    if {[llength $memories] > 0} {
        lassign [summary $memories] low mean high
        puts [format "clock %s: %d memory clock pins at %.1f min, %.1f mean, %.1f max ps" \
            $name [llength $memories] $low $mean $high]
    }
    set missing [check_annotation [all_registers -clock $clock -edge_triggered -clock_pins]]
    if {$missing ne "" && $missing > 0} {
        fail "$missing clock nets of $name have no parasitics"
    }
}

set unread 0
foreach pin [dict keys $untimed] {
    if {![dict exists $timed $pin]} {
        incr unread
    }
}
if {$unread > 0} {
    fail "$unread register clock pins have no clock arrival"
}

# PARTITION CLOCK PINS
# The four copies' pins should see equal arrival, and the registers behind
# them the top's own mean, given the partition's insertion.
if {[dict exists $blocks echo_partition]} {
    set arrivals {}
    set partition_pins {}
    foreach instance [lsort [dict get $blocks echo_partition]] {
        set pin [get_pins -quiet $instance/core_clk]
        set value [expr {[llength $pin] == 1 ? [latency $pin [get_clocks core_clk] ^] : ""}]
        if {$value eq ""} {
            fail "no clock arrival at $instance/core_clk"
            continue
        }
        lappend arrivals $value
        lappend partition_pins $pin
        puts [format "partition %s: core_clk pin at %.1f ps" $instance $value]
    }
    if {[llength [dict get $blocks echo_partition]] != 4} {
        fail "[llength [dict get $blocks echo_partition]] partition copies, not 4"
    }
    if {[llength $arrivals] > 0} {
        set pin_limit [dict get $limits PARTITION_PIN_LIMIT]
        lassign [summary $arrivals] low mean high
        puts [format "partition pins: %.1f min, %.1f mean, %.1f max ps, spread %.1f ps, limit %.1f ps" \
            $low $mean $high [expr {$high - $low}] $pin_limit]
        if {$propagated && $high - $low > $pin_limit} {
            fail [format "the partition clock pins spread over %.1f ps, over %.1f ps" [expr {$high - $low}] $pin_limit]
        }
        set missing [check_annotation $partition_pins]
        if {$missing ne "" && $missing > 0} {
            fail "the nets to the partition clock pins have no parasitics"
        }
    }

    # The partition's registers follow its pin by the insertion that its
    # own layout check measured, which the make target passes on.
    set offset_limit [dict get $limits PARTITION_OFFSET_LIMIT]
    if {![info exists ::env(PARTITION_INSERTION)]} {
        fail "the partition's insertion was not given, so its registers cannot be placed against the top's"
    } elseif {$propagated && [llength $arrivals] > 0 && [dict exists $register_means core_clk]} {
        set inside $::env(PARTITION_INSERTION)
        set offset [expr {$mean + $inside - [dict get $register_means core_clk]}]
        puts [format "partition registers: %.1f to %.1f ps (pins plus the partition's %.1f ps), top core_clk registers %.1f ps mean, difference %+.1f ps, limit %.1f ps" \
            [expr {$low + $inside}] [expr {$high + $inside}] $inside [dict get $register_means core_clk] $offset $offset_limit]
        if {abs($offset) > $offset_limit} {
            fail [format "the partition registers sit %+.1f ps from the top's, over %.1f ps" $offset $offset_limit]
        }
    }
}

# SPARE CELLS
# Every group is whole and of the listed masters, its gates and tie cells
# are dont_touch, each input is on a tie cell of its own group at the listed
# level, no output is wired, no clock reaches a spare flop, and all spares
# together stay within the share limit of the logic cells.
set expected [dict create tie_low TIELOx1_ASAP7_75t_R tie_high TIEHIx1_ASAP7_75t_R]
set levels {}
foreach {function master_name inputs} $::spare_group {
    dict set expected $function $master_name
    dict set levels $function $inputs
}
set groups {}
set spare_faults {}
foreach inst $spares {
    set name [$inst getName]
    if {![regexp "^${::spare_prefix}(\\d+)_(\\w+)$" $name -> group function] || ![dict exists $expected $function]} {
        lappend spare_faults "$name is no member of a group"
        continue
    }
    dict lappend groups $group $function
    set master [$inst getMaster]
    if {[$master getName] ne [dict get $expected $function]} {
        lappend spare_faults "$name is [$master getName], not [dict get $expected $function]"
    }
    if {![$master isSequential] && ![$inst isDoNotTouch]} {
        lappend spare_faults "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {[string match tie_* $function]} {
                foreach load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
                    if {$load ne $iterm && ![string match "$::spare_prefix${group}_*" [[$load getInst] getName]]} {
                        lappend spare_faults "$name drives [[$load getInst] getName], outside its group"
                    }
                }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                lappend spare_faults "$name/$pin is wired"
            }
            continue
        }
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        set level [dict get [dict get $levels $function] $pin]
        if {$driver eq "" || [[$driver getInst] getName] ne "$::spare_prefix${group}_tie_$level"} {
            lappend spare_faults "$name/$pin is not tied $level by its group"
        }
    }
    if {[$master isSequential]} {
        set clock_pin [get_pins -quiet $name/CLK]
        if {[llength $clock_pin] != 1 || [llength [get_property $clock_pin clocks]] > 0} {
            lappend spare_faults "$name is clocked"
        }
    }
}
set whole [lsort [dict keys $expected]]
dict for {name -} $taken {
    if {[regexp "^${::spare_prefix}(\\d+)_(\\w+)$" $name -> group function]} {
        dict lappend groups $group $function
    }
}
dict for {group functions} $groups {
    if {[lsort $functions] ne $whole} {
        lappend spare_faults "group $group holds [lsort $functions]"
    }
}
set share [expr {$cells ? 100.0 * [llength $spares] / $cells : 0.0}]
set spare_limit [dict get $limits SPARE_LIMIT]
puts [format "spares: %d groups, %d cells, %.2f%% of the logic cells, limit %.1f%%, %d taken" \
    [dict size $groups] [llength $spares] $share $spare_limit [dict size $taken]]
if {[dict size $groups] == 0} {
    fail "the layout holds no spare group"
}
if {$share > $spare_limit} {
    fail [format "spare cells are %.2f%% of the logic cells, over %.1f%%" $share $spare_limit]
}
foreach fault [lrange $spare_faults 0 9] {
    fail "spare cells: $fault"
}
if {[llength $spare_faults] > 10} {
    fail "spare cells: [expr {[llength $spare_faults] - 10}] faults more"
}

# AXI CLOCK BALANCE
# Paths between axi_clk and core_clk are timed as synchronous, so the two
# trees are compared at their registers and at the test clock multiplexer.
# Both clocks' registers together are held to the skew limit of one clock.
if {[dict exists $register_means axi_clk] && [dict exists $register_means core_clk]} {
    set axi [dict get $register_means axi_clk]
    set core [dict get $register_means core_clk]
    lassign [dict get $register_ranges axi_clk] axi_low axi_high
    lassign [dict get $register_ranges core_clk] core_low core_high
    set spread [expr {max($axi_high, $core_high) - min($axi_low, $core_low)}]
    puts [format "axi balance: axi_clk registers %.1f ps mean, core_clk registers %.1f ps mean, difference %+.1f ps, both together over %.1f ps, limit %.1f ps" \
        $axi $core [expr {$axi - $core}] $spread $skew_limit]
    if {$propagated && $spread > $skew_limit} {
        fail [format "axi_clk and core_clk registers spread over %.1f ps together, over %.1f ps" $spread $skew_limit]
    }
    foreach pin [get_pins -quiet u_axi_clock_mux*/* -filter "direction == input"] {
        set value [latency $pin [get_clocks axi_clk] ^]
        if {$value eq ""} {
            set value [latency $pin [get_clocks core_clk] ^]
        }
        if {$value ne ""} {
            puts [format "axi balance: %s at %.1f ps" [get_full_name $pin] $value]
        }
    }
} elseif {[llength [get_clocks -quiet axi_clk]] > 0} {
    fail "axi_clk and core_clk cannot be compared"
}

if {[llength $failures] > 0} {
    puts "check_layout: FAIL [join $failures {; }]"
    exit 1
}
puts "check_layout: PASS"
