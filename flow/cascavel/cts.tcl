# CHAIN ORDER BY LEAF
# A scan link between two leaves sees their skew and the derate on both
# branches below their common buffer, and such links took most of the hold
# buffers on the top's chains (run TH1). Once the tree stands, each chain
# is taken leaf by leaf, with its flops, latches and ends kept.
source [file join [file dirname [info script]] .. .. scripts scan_chains.tcl]
scan_order_by_leaf $::env(SCAN_FIRST_PORT) $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_FILE)

# ESTIMATES
# From here on the estimates foretell the router's extraction. By the wire
# values alone, the axi_clk port's 68 um wire in the west channel read 12 ps
# slow at the tree's root and the AXI registers 17 ps late against the final
# extraction, while core_clk read within 3 ps, so the balance left the AXI
# registers 24 ps early and the repair padded the paths between the clocks
# (run NT3).
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] .. .. tools cascavel_estimates.tcl]
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree builder leaves the four partition pins about 5 ps apart on the
# estimates, and the router's extraction took the southern two another 5 ps
# later (runs TB1 and TB2). Each pin's own buffer is sized for the arrival
# nearest the pins' mean. Aligned to the latest pin instead, the partition
# registers sat 21.0 ps after the top's (run TB3).
proc partition_pin_arrivals {pins} {
    estimate_parasitics -placement
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

set partition_pins [get_pins u_part_*/core_clk]
set pin_drivers {}
foreach pin $partition_pins {
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1 || ![string match BUF* [get_property $driver ref_name]]} {
        error "[get_full_name $pin] has no clock buffer of its own"
    }
    unset_dont_touch $driver
    lappend pin_drivers $driver
}
set arrivals [partition_pin_arrivals $partition_pins]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach driver $pin_drivers index [lsearch -all $pin_drivers *] {
    set best {}
    foreach size {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
        replace_cell $driver ${size}_ASAP7_75t_R
        set arrival [lindex [partition_pin_arrivals $partition_pins] $index]
        if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
            set best [list [expr {abs($arrival - $target)}] ${size}_ASAP7_75t_R]
        }
    }
    replace_cell $driver [lindex $best 1]
    set_dont_touch $driver
}
set arrivals [partition_pin_arrivals $partition_pins]
utl::report [format "Partition clock pins: %.1f to %.1f ps late at SS, buffers %s" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [join [lmap driver $pin_drivers {get_property $driver ref_name}] ", "]]

# AXI CLOCK BALANCE
# axi_clk meets core_clk at the test clock multiplexer. Buffers ahead of its
# axi_clk input bring the AXI registers' mean arrival to the core
# registers', late at SS and early at FF, since the paths between the two
# clocks are timed as synchronous and their hold is checked at FF. A chain
# of RVT buffers alone matched SS and left the AXI registers 16 ps early at
# FF, where the core tree's wires weigh more (run TB1), so the chain mixes
# threshold flavours. Each flavour's delay is read on the first buffer, the
# counts that come nearest at both corners are put in, and the last
# buffer's size and flavour take up the rest.
proc register_arrivals {clock} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc axi_clock_gaps {} {
    estimate_parasitics -placement
    return [lmap core [register_arrivals core_clk] axi [register_arrivals axi_clk] {expr {$core - $axi}}]
}

proc gap_cost {gaps} {
    return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

set axi_input [get_pins u_axi_clock_mux.u_select/A1]
set gaps [axi_clock_gaps]
set buffers {}
if {[lindex $gaps 0] > 0} {
    set flavours {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $axi_input -buffer_name axi_clk_balance -net_name axi_clk_balance]
    lappend buffers $buffer
    set delays {}
    foreach master $flavours {
        replace_cell $buffer $master
        lappend delays [lmap before $gaps after [axi_clock_gaps] {expr {$before - $after}}]
    }

    # COUNTS
    lassign $delays rvt lvt slvt
    set best {}
    for {set r 0} {$r <= 40} {incr r} {
        for {set l 0} {$r + $l <= 40} {incr l} {
            for {set s [expr {$r + $l == 0}]} {$r + $l + $s <= 40} {incr s} {
                set rest [lmap gap $gaps dr $rvt dl $lvt ds $slvt {expr {$gap - $r * $dr - $l * $dl - $s * $ds}}]
                if {$best eq "" || [gap_cost $rest] < [lindex $best 0]} {
                    set best [list [gap_cost $rest] [list $r $l $s]]
                }
            }
        }
    }
    set chain {}
    foreach master $flavours count [lindex $best 1] {
        lappend chain {*}[lrepeat $count $master]
    }
    replace_cell $buffer [lindex $chain 0]
    foreach master [lrange $chain 1 end] {
        lappend buffers [insert_buffer -buffer_cell $master -load_pins $axi_input -buffer_name axi_clk_balance -net_name axi_clk_balance]
    }

    # LAST BUFFER
    set buffer [lindex $buffers end]
    set gaps [axi_clock_gaps]
    set best [list [gap_cost $gaps] [get_property $buffer ref_name]]
    foreach size {2 3 4f 6f 12f 24} {
        foreach flavour {R L SL} {
            replace_cell $buffer BUFx${size}_ASAP7_75t_$flavour
            set trial [gap_cost [axi_clock_gaps]]
            if {$trial < [lindex $best 0]} {
                set best [list $trial BUFx${size}_ASAP7_75t_$flavour]
            }
        }
    }
    replace_cell $buffer [lindex $best 1]
    set gaps [axi_clock_gaps]
    foreach buffer $buffers {
        set_dont_touch $buffer
    }
}
set masters [lmap buffer $buffers {get_property $buffer ref_name}]
utl::report [format "Balance: %d buffers ahead of the AXI clock multiplexer (%s), the AXI registers lead the core_clk registers by %.1f ps (late, SS) and %.1f ps (early, FF)" \
    [llength $buffers] [join [lmap master [lsort -unique $masters] {format "%d %s" [llength [lsearch -all $masters $master]] $master}] ", "] {*}$gaps]

# SCAN MODES
source $::env(SCAN_MODES_TCL)
estimate_parasitics -placement

# TIMING REPAIR
# The repair pads no endpoint that meets the hold margin already. Kept in
# hand beyond the margin, that slack took two to three buffers more on each
# path between the two clocks and from the partitions' pins (run TH2).
# The kit's hold buffers (HB*xp67) are let in for the hold repair alone.
# The paths between the two clocks need 40 to 50 ps at FF for their 60 ps
# of uncertainty and the derate on two unshared trees, which took three to
# four BUFx2 each (run TB2). Let into the setup repair as well, they served
# as its rebuffers and port buffers, where they broke the test-mode slew
# limit and left three scan outputs without a port buffer (run TB4).
repair_design
repair_timing_helper -setup
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement

# TREES AND SLACK
foreach pin [get_pins u_part_*/core_clk] {
    utl::report [format "Partition clock: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_scan_modes
