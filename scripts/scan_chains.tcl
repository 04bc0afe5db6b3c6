source [file join [file dirname [info script]] spare_cells.tcl]

proc scan_master_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc scan_is_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follows a clock net back through buffers, inverters and clock gates to the
# port or cell that makes it. The name returned stands for the clock domain.
proc scan_clock_root {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} $master]} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        return [$inst getName]
    }
    return ""
}

proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_port_net {port} {
    set block [ord::get_db_block]
    set pin [$block findBTerm $port]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $pin connect $net
    }
    return $net
}

proc scan_centre {object} {
    set box [$object getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavour, with SE on the
# scan_en port. Both have QN only, so the function is unchanged. The two
# masters differ in pins, so each flop is made anew under its own name.
proc scan_swap {exclude_patterns exclude_clocks} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]

    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match DFF* [$master getName]]} {
            continue
        }
        set twin [scan_master_twin [$master getName]]
        set name [$inst getName]
        if {[string match $::spare_prefix* $name]} {
            continue
        }
        set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {$twin eq "" || [scan_is_excluded $name $exclude_patterns] || $clock in $exclude_clocks} {
            lappend kept "$name ([$master getName], $clock)"
            continue
        }

        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable
        incr swapped
    }

    utl::report "Scan: $swapped flops swapped for scan flops, [llength $kept] kept out"
    foreach line $kept {
        utl::report "Scan: kept out $line"
    }
}

# ORDER
# Flops are taken in angle around the scan pins and cut into chains of equal
# length. Each chain runs outward through the first half of its wedge and back
# through the second, band by band in a serpentine, so both of its ends lie
# near the pins. Within a chain the flops of each clock domain stay together,
# and within a domain those behind each clock gate, so that a link crosses
# between two branches of the clock tree only where a group ends.
proc scan_order {flops anchor chain_count band domain_rank branch_rank} {
    lassign $anchor anchor_x anchor_y
    set pi 3.141592653589793

    set angled {}
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        set angle [expr {atan2($y - $anchor_y, $x - $anchor_x)}]
        set radius [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
        lappend angled [list $flop $angle $radius]
    }
    set angled [lsort -real -index 1 $angled]

    # Start after the widest empty sector, so that no wedge wraps around.
    set count [llength $angled]
    set widest -1.0
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set here [lindex $angled $i 1]
        set next [lindex $angled [expr {($i + 1) % $count}] 1]
        set gap [expr {$next - $here}]
        if {$gap <= 0} {
            set gap [expr {$gap + 2 * $pi}]
        }
        if {$gap > $widest} {
            set widest $gap
            set start [expr {($i + 1) % $count}]
        }
    }
    set angled [concat [lrange $angled $start end] [lrange $angled 0 [expr {$start - 1}]]]

    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $count / $chain_count}]
        set last [expr {($chain + 1) * $count / $chain_count - 1}]
        set wedge [lrange $angled $first $last]
        set half [expr {[llength $wedge] / 2}]
        set legs [list [lrange $wedge 0 [expr {$half - 1}]] [lrange $wedge $half end]]

        set keyed {}
        foreach leg {0 1} {
            foreach item [lindex $legs $leg] {
                lassign $item flop angle radius
                set domain [dict get $domain_rank $flop]
                set branch [dict get $branch_rank $flop]
                set ring [expr {int($radius / $band)}]
                if {$leg == 1} {
                    set ring [expr {100000 - $ring}]
                }
                set turn [expr {($ring % 2) ? -$angle : $angle}]
                lappend keyed [list $flop $domain $branch $leg $ring $turn]
            }
        }
        # lsort is stable, so the last sort gives the first key.
        set keyed [lsort -real -index 5 $keyed]
        set keyed [lsort -integer -index 4 $keyed]
        set keyed [lsort -integer -index 3 $keyed]
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        lappend chains [lmap item $keyed {lindex $item 0}]
    }
    return $chains
}

# STITCH
# Chain k runs from scan_in[first + k] to scan_out[first + k]. A DLLx1 lockup
# latch, open while its clock is low, goes wherever the chain changes clock
# domain, on the launching flop's clock, and at the chain's end when asked.
# SDFH has QN only, so every flop inverts. The chain file lists each element
# in shift order with 1 where it holds the complement of the bit shifted in.
proc scan_stitch {chain_count first_port end_latch band chain_file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

    set flops {}
    set domains {}
    set branch_rank {}
    set branches {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $::spare_prefix* [$inst getName]]} {
            lappend flops $inst
            set clock [[$inst findITerm CLK] getNet]
            dict lappend domains [scan_clock_root $clock] $inst
            if {![dict exists $branches $clock]} {
                dict set branches $clock [dict size $branches]
            }
            dict set branch_rank $inst [dict get $branches $clock]
        }
    }

    # Larger domains come first in every chain.
    set domain_rank {}
    set rank 0
    foreach domain [lsort -command {apply {{a b} {
        upvar 1 domains domains
        expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
    }}} [dict keys $domains]] {
        foreach inst [dict get $domains $domain] {
            dict set domain_rank $inst $rank
        }
        utl::report "Scan: domain $domain has [llength [dict get $domains $domain]] flops"
        incr rank
    }

    set pins {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [expr {$first_port + $chain}]
        lappend pins [$block findBTerm "scan_in\[$port\]"] [$block findBTerm "scan_out\[$port\]"]
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [scan_centre $pin] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set chains [scan_order $flops [list $x $y] $chain_count $band $domain_rank $branch_rank]

    set file [open $chain_file w]
    puts $file "chain\tposition\tinstance\tcell\tinverted"
    set latches 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [expr {$first_port + $chain}]
        set net [scan_port_net "scan_in\[$port\]"]
        set inverted 0
        set position 0
        set previous ""
        foreach flop [lindex $chains $chain] {
            set clock [[$flop findITerm CLK] getNet]
            if {$previous ne "" && [dict get $domain_rank $flop] != [dict get $domain_rank $previous]} {
                set net [scan_lockup $previous $net "scan_lockup_${chain}_$latches" $latch_master]
                puts $file "$chain\t[incr position]\tscan_lockup_${chain}_$latches\tDLLx1_ASAP7_75t_R\t$inverted"
                incr latches
            }
            [$flop findITerm SI] connect $net
            set net [scan_net_of [$flop findITerm QN] "scan_chain_${chain}_$position"]
            set inverted [expr {1 - $inverted}]
            puts $file "$chain\t[incr position]\t[$flop getName]\t[[$flop getMaster] getName]\t$inverted"
            set previous $flop
        }

        scan_free_output "scan_out\[$port\]"
        if {$end_latch} {
            set net [scan_lockup $previous $net "scan_lockup_${chain}_end" $latch_master]
            puts $file "$chain\t[incr position]\tscan_lockup_${chain}_end\tDLLx1_ASAP7_75t_R\t$inverted"
            incr latches
        }
        scan_join $net "scan_out\[$port\]"
        utl::report "Scan: chain $chain has [llength [lindex $chains $chain]] flops, scan_in\[$port\] to scan_out\[$port\]"
    }
    close $file
    utl::report "Scan: [llength $flops] flops in $chain_count chains, $latches lockup latches"
}

proc scan_lockup {launch data_net name master} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set out [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $out
}

# Cuts an output port loose from what drove it before the chains, a tie cell
# behind a buffer as a rule, and removes those cells once they drive nothing.
proc scan_free_output {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set driver [scan_driver $net]
    while {$driver ne ""} {
        set inst [$driver getInst]
        $driver disconnect
        scan_remove_if_idle $inst
        set driver [scan_driver $net]
    }
}

proc scan_remove_if_idle {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            if {[$iterm isInputSignal]} {
                lappend inputs $net
            } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [scan_driver $net]
        if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            scan_remove_if_idle [$driver getInst]
        }
    }
}

# Moves the port onto the chain's last net, which may also feed logic.
proc scan_join {chain_net port} {
    set pin [[ord::get_db_block] findBTerm $port]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $chain_net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

# CHAIN LEAVES
# Every run of consecutive chain flops on one clock net is cut into pieces of
# at most sinks flops within span um, and each piece gets a leaf buffer of
# its own at its centre, sized by its load. A link inside a piece then sees
# no skew.
proc scan_leaf_master {count} {
    foreach {most master} {8 BUFx4f 16 BUFx6f 28 BUFx8} {
        if {$count <= $most} {
            return ${master}_ASAP7_75t_R
        }
    }
    return BUFx12_ASAP7_75t_R
}

proc scan_chain_leaves {chain_file sinks span} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    set order {}
    set file [open $chain_file]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] chain position instance cell inverted
        dict lappend order $chain $instance
    }
    close $file

    # Runs of flops on one clock net, in chain order. Elements of a partition
    # and lockup latches end a run.
    set runs {}
    dict for {chain names} $order {
        set run {}
        set run_net ""
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
                lappend runs $run
                set run {}
                set run_net ""
                continue
            }
            set net [[$inst findITerm CLK] getNet]
            if {$net ne $run_net} {
                lappend runs $run
                set run {}
                set run_net $net
            }
            lappend run $inst
        }
        lappend runs $run
    }

    set pieces {}
    foreach run $runs {
        set piece {}
        foreach inst $run {
            lassign [$inst getLocation] x y
            if {[llength $piece] > 0 && ([llength $piece] >= $sinks
                    || (max($x_high, $x) - min($x_low, $x)) + (max($y_high, $y) - min($y_low, $y)) > $span * $micron)} {
                lappend pieces $piece
                set piece {}
            }
            if {[llength $piece] == 0} {
                lassign [list $x $x $y $y] x_low x_high y_low y_high
            }
            lassign [list [expr {min($x_low, $x)}] [expr {max($x_high, $x)}] [expr {min($y_low, $y)}] [expr {max($y_high, $y)}]] x_low x_high y_low y_high
            lappend piece $inst
        }
        if {[llength $piece] > 0} {
            lappend pieces $piece
        }
    }

    set leaves {}
    foreach piece $pieces {
        set x 0.0
        set y 0.0
        foreach inst $piece {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + double($inst_x) / [llength $piece]}]
            set y [expr {$y + double($inst_y) / [llength $piece]}]
        }
        set name "chain_leaf_[llength $leaves]"
        set leaf [odb::dbInst_create $block [$db findMaster [scan_leaf_master [llength $piece]]] $name]
        set out [odb::dbNet_create $block "${name}_clk"]
        $out setSigType CLOCK
        [$leaf findITerm A] connect [[[lindex $piece 0] findITerm CLK] getNet]
        [$leaf findITerm Y] connect $out
        foreach inst $piece {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $out
        }
        $leaf setLocation [expr {round($x)}] [expr {round($y)}]
        $leaf setPlacementStatus PLACED
        lappend leaves $name
    }
    utl::report "Scan: [llength $leaves] chain leaves for the clock tree"
    return $leaves
}

# CHAIN ORDER BY LEAF
# Once the tree stands, each chain of this level is traced from its scan_in
# port through buffers, flops and lockup latches to its scan_out port, and
# the flops between two lockup latches are taken leaf by leaf: the leaves in
# the order in which the chain first reached them, and the flops of one leaf
# from the one nearest the last flop placed. A chain keeps its flops, its
# latches and its ends, so its length and clock domains stay as stitched.
proc scan_chain_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI")
                || ([string match DLL* $master] && [string match scan_lockup* [$inst getName]] && $pin eq "D")} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set out [scan_output_net [$iterm getInst]]
            if {$out ne "NULL" && [scan_chain_reaches $out]} {
                return $iterm
            }
        }
    }
    return ""
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# A net reaches the rest of a chain when it feeds a scan input, a lockup
# latch or a scan_out port, directly or through buffers.
proc scan_chain_reaches {net} {
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
            return 1
        }
        if {[regexp {^BUF} $master] && [scan_chain_reaches [scan_output_net $inst]]} {
            return 1
        }
    }
    return 0
}

proc scan_clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [scan_driver $net]
    if {$driver eq ""} {
        return [$net getName]
    }
    return [[$driver getInst] getName]
}

proc scan_order_by_leaf {first_port chain_count chain_file} {
    set block [ord::get_db_block]
    set listing {}
    set renamed {}
    set links 0
    set crossings_before 0
    set crossings_after 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [expr {$first_port + $chain}]

        # Trace the chain. Each element is the pin that takes the bit in.
        set head [scan_port_net "scan_in\[$port\]"]
        set net $head
        set elements {}
        while {1} {
            set iterm [scan_chain_load $net]
            if {$iterm eq ""} {
                break
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set net [scan_output_net $inst]
                if {[llength $elements] == 0} {
                    set head $net
                }
                continue
            }
            lappend elements $inst
            set net [scan_output_net $inst]
        }
        if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$port\]"} {
            utl::error FLW 1 "Scan: chain $chain does not reach scan_out\[$port\] after [llength $elements] elements"
        }

        # New order, segment by segment between lockup latches.
        set order {}
        set segment {}
        foreach inst [concat $elements [list ""]] {
            if {$inst ne "" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend segment $inst
                continue
            }
            set groups {}
            set previous ""
            foreach flop $segment {
                set leaf [scan_clock_leaf $flop]
                dict lappend groups $leaf $flop
                if {$previous ne "" && $leaf ne $previous} {
                    incr crossings_before
                }
                set previous $leaf
            }
            set last [expr {[llength $order] ? [lindex $order end] : ""}]
            dict for {leaf flops} $groups {
                while {[llength $flops] > 0} {
                    set best 0
                    if {$last ne ""} {
                        lassign [$last getLocation] x y
                        set distance -1
                        for {set i 0} {$i < [llength $flops]} {incr i} {
                            lassign [[lindex $flops $i] getLocation] fx fy
                            set d [expr {abs($fx - $x) + abs($fy - $y)}]
                            if {$distance < 0 || $d < $distance} {
                                set distance $d
                                set best $i
                            }
                        }
                    }
                    set last [lindex $flops $best]
                    set flops [lreplace $flops $best $best]
                    lappend order $last
                }
            }
            incr crossings_after [expr {max([dict size $groups] - 1, 0)}]
            set segment {}
            if {$inst ne ""} {
                lappend order $inst
                set last $inst
            }
        }

        # Rewire. Every element takes its bit from the one before it, and
        # the net that left the last element moves to the new last one.
        set tail $net
        set tail_loads {}
        foreach bterm [$tail getBTerms] {
            lappend tail_loads $bterm
        }
        foreach iterm [$tail getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [scan_chain_reaches [scan_output_net [$iterm getInst]]]} {
                lappend tail_loads $iterm
            }
        }
        set net $head
        set inverted 0
        set position 0
        foreach inst $order {
            set master [[$inst getMaster] getName]
            set input [expr {[string match SDFH* $master] ? "SI" : "D"}]
            set pin [$inst findITerm $input]
            set old [$pin getNet]
            $pin disconnect
            $pin connect $net
            scan_drop_buffers $old
            set net [scan_output_net $inst]
            if {[string match SDFH* $master]} {
                set inverted [expr {1 - $inverted}]
            }
            lappend listing [list $port [incr position] [$inst getName] $master $inverted]
            incr links
        }
        if {$net ne $tail} {
            foreach load $tail_loads {
                if {[string match *dbBTerm* $load] || [catch {$load getInst}]} {
                    scan_join $net [$load getName]
                } else {
                    $load disconnect
                    $load connect $net
                }
            }
        }

        # The net that synthesis named after the scan output can stay on the
        # old last element. A netlist writer takes a net of a port's name for
        # the port, which sign-off read as a loop and two drivers on
        # scan_out[24] and scan_out[30] (run NT6), so the port's net takes
        # that name and the old net another.
        set port_name "scan_out\[$port\]"
        set port_net [[$block findBTerm $port_name] getNet]
        if {[$port_net getName] ne $port_name} {
            set other [$block findNet $port_name]
            if {$other ne "NULL"} {
                $other rename ${port_name}_chain
            }
            $port_net rename $port_name
            lappend renamed $port_name
        }
    }

    # Chain file: the other chains as stitched, this level's in the new order.
    # The file as stitched at placement is kept beside it, for the check of
    # the placed database. Stitching deletes that copy, so a clock tree run
    # again on the same placement keeps it instead of copying its own order.
    set placed_file [file rootname $chain_file]_placed.tsv
    if {![file exists $placed_file]} {
        file copy $chain_file $placed_file
    }
    set kept {}
    set file [open $chain_file]
    set header [gets $file]
    while {[gets $file line] >= 0} {
        set chain [lindex [split $line \t] 0]
        if {$chain < $first_port || $chain >= $first_port + $chain_count} {
            lappend kept $line
        }
    }
    close $file
    set file [open $chain_file w]
    puts $file $header
    foreach line $kept {
        puts $file $line
    }
    foreach item $listing {
        puts $file [join $item \t]
    }
    close $file
    utl::report "Scan: $links elements in $chain_count chains ordered by clock leaf, $crossings_before links between leaves before and $crossings_after after"
    utl::report "Scan: [llength $renamed] port nets named after their ports again: $renamed"
}

# A buffer left without loads by the new order is removed.
proc scan_drop_buffers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
