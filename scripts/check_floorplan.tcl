set design $::env(DESIGN)

# TARGETS
# Floorplan, scan and layer targets of each level.
set targets [dict create \
    echo_partition {chains 6 utilization 0.54 tolerance 0.04 top_layer M6 supply_layers {M6} grid_top M6 notch 1 channel 0} \
    cascavel {chains 8 utilization 0 tolerance 0 top_layer M7 supply_layers {M9} grid_top M9 notch 0 channel 10.0}]
set target [dict get $targets $design]
set tap_reach 30.0
set short_row 14.0
set hop_limit 10.0
set balance 0.05

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "ok   $message"
}

# SETTINGS
set settings {}
set file [open $::env(CONFIG)]
while {[gets $file line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $file

foreach {name expected} [list MAX_ROUTING_LAYER [dict get $target top_layer] SCAN_CHAINS [dict get $target chains]] {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
        fail "setting $name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], not $expected"
    } else {
        pass "setting $name is $expected"
    }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::micron}]
}
proc is_multiple {value step} {
    set ratio [expr {$value / $step}]
    return [expr {abs($ratio - round($ratio)) < 1e-6}]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# STAND-INS
# A top placed against the partitions' stand-ins is checked for legality as
# it was placed, since the check takes a block as its bounding box, and then
# with the partitions' own masters and L outlines.
set stand_ins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "echo_partition_placement"} {
        incr stand_ins
    }
}
source [file join [file dirname [info script]] .. flow cascavel placement_outline.tcl]
if {$stand_ins > 0} {
    set legal [expr {![catch {check_placement -verbose} legal_result]}]
    partitions_from_stand_ins
}

# OUTLINE
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
if {[$die xMin] != 0 || [$die yMin] != 0 || ![is_multiple $width 1.728] || ![is_multiple $height 8.64]} {
    fail [format "die %.3f x %.3f um is off the 1.728 by 8.64 um grid" $width $height]
} else {
    pass [format "die %.3f x %.3f um on the grid" $width $height]
}

set notch 0.0
if {[dict get $target notch]} {
    set notch [dict get $settings PARTITION_NOTCH]
    if {![is_multiple $notch 8.64]} {
        fail "notch $notch um is not a multiple of 8.64 um"
    }
}
set notch_x [expr {round(($width - $notch) * $micron)}]
set notch_y [expr {round(($height - $notch) * $micron)}]
set core [$block getCoreArea]
set margin [um [$core xMin]]
set l_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$notch > 0} {
    set l_area [expr {$l_area - ($notch - $margin) * ($notch - $margin)}]
}

# The partition's routing blockage stands this far inside the notch edges,
# and its wires and straps may end within it.
set clearance 0
if {[dict exists $settings NOTCH_CLEARANCE]} {
    set clearance [expr {round([dict get $settings NOTCH_CLEARANCE] * $micron)}]
}

# UTILIZATION
# Standard cells without taps, and macros, over the core's L.
set cell_area 0.0
set macro_area 0.0
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
if {[dict get $target utilization] > 0} {
    set low [expr {[dict get $target utilization] - [dict get $target tolerance]}]
    set high [expr {[dict get $target utilization] + [dict get $target tolerance]}]
    set message [format "utilization %.1f%% of the %.1f um2 L (cells %.1f, macros %.1f um2), target %.0f%%" \
        [expr {100 * $utilization}] $l_area $cell_area $macro_area [expr {100 * [dict get $target utilization]}]]
    if {$utilization < $low || $utilization > $high} {
        fail $message
    } else {
        pass $message
    }
}

# KEEP-OUTS
if {$notch > 0} {
    set inside 0
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] [expr {$notch_x + $clearance}] [expr {$notch_y + $clearance}] [$die xMax] [$die yMax]]} {
            incr inside
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} {
            incr inside
        }
    }
    set wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box [expr {$notch_x + $clearance}] [expr {$notch_y + $clearance}] [$die xMax] [$die yMax]]} {
                    incr wires
                }
            }
        }
    }
    if {$inside > 0 || $wires > 0} {
        fail "the notch holds $inside cells or rows and $wires supply shapes"
    } else {
        pass [format "the notch is free of cells, rows and supply shapes beyond %.2f um of its edges" [um $clearance]]
    }
}

set short 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $short_row} {
        incr short
    }
}
if {$short > 0} {
    fail "$short rows are shorter than $short_row um"
} else {
    pass "no row is shorter than $short_row um"
}

# Cells are taken in the row that holds their centre, and taps in that row
# and the rows above and below, which share its wells.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_rows {}
foreach tap $taps {
    set box [$tap getBBox]
    dict lappend tap_rows [expr {[$box yMin] / $row_height}] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set far 0
set worst 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2) / $row_height}]
    set nearest 1e12
    foreach neighbour [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {[dict exists $tap_rows $neighbour]} {
            foreach x [dict get $tap_rows $neighbour] {
                set nearest [expr {min($nearest, abs($x - $centre))}]
            }
        }
    }
    set worst [expr {max($worst, [um $nearest])}]
    if {[um $nearest] > $tap_reach} {
        incr far
    }
}
if {$far > 0} {
    fail "$far cells lie more than $tap_reach um from a tap"
} else {
    pass [format "every cell is within %.1f um of a tap" $worst]
}

# PINS
set supply_layers {}
set off_edge {}
set edge_of {}
foreach pin [$block getBTerms] {
    foreach bpin [$pin getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$pin getSigType] in {POWER GROUND}} {
                dict set supply_layers $layer 1
                continue
            }
            if {$notch == 0} {
                continue
            }
            if {$layer eq "M4" && [$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
                dict set edge_of [$pin getName] [list west [expr {[$box yMin] + [$box yMax]}]]
            } elseif {$layer eq "M5" && [$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
                dict set edge_of [$pin getName] [list south [expr {[$box xMin] + [$box xMax]}]]
            } else {
                lappend off_edge [$pin getName]
            }
        }
    }
}
if {[lsort [dict keys $supply_layers]] ne [lsort [dict get $target supply_layers]]} {
    fail "supply pins are on [dict keys $supply_layers], not [dict get $target supply_layers]"
} else {
    pass "supply pins are on [dict get $target supply_layers]"
}
if {$notch > 0} {
    if {[llength $off_edge] > 0} {
        fail "[llength $off_edge] pins lie off the notch edges, first [lindex $off_edge 0]"
    } else {
        pass "all [dict size $edge_of] signal pins lie on the notch edges, M4 on the west and M5 on the south"
    }

    # A bus is grouped when no other port lies between its first and last bit.
    set order {}
    dict for {name place} $edge_of {
        lappend order [list $name [lindex $place 0] [lindex $place 1] [regsub {\[\d+\]$} $name {}]]
    }
    set order [lsort -index 1 [lsort -integer -index 2 $order]]
    set runs {}
    set previous ""
    foreach item $order {
        set key "[lindex $item 1]:[lindex $item 3]"
        if {$key ne $previous} {
            dict incr runs $key
        }
        set previous $key
    }
    set split {}
    dict for {key count} $runs {
        if {$count > 1} {
            lappend split $key
        }
    }
    if {[llength $split] > 0} {
        fail "buses split along the notch edges: $split"
    } else {
        pass "every bus lies in one group on one notch edge"
    }
}

# TOP PINS AND CHANNELS
# Ports sit on their edge within the mouth of that edge's channel, and the
# partitions stand at the corners, mirrored so that each notch faces the
# centre, with channels no wider than the target.
if {$design eq "cascavel"} {
    set sides {
        west {s_axi_* trigger axi_clk core_rst_n axi_rst_n}
        east {dac_*}
        south {core_clk tck trst_n tms tdi tdo test_mode scan_*}
    }
    set corners {u_part_sw R0 u_part_se MY u_part_nw MX u_part_ne R180}
    set missing 0
    foreach {name orient} $corners {
        if {[$block findInst $name] eq "NULL"} {
            fail "$name is missing from the top"
            incr missing
        }
    }
    if {$missing > 0} {
        puts "FLOORPLAN CHECK FAILED: $failures"
        exit 1
    }
    set partition [[ord::get_db] findMaster echo_partition]
    set part_width [$partition getWidth]
    set part_height [$partition getHeight]
    foreach {name orient} $corners {
        set inst [$block findInst $name]
        if {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], not $orient"
        }
    }
    set channel_x [um [expr {[[[$block findInst u_part_se] getBBox] xMin] - [[[$block findInst u_part_sw] getBBox] xMax]}]]
    set channel_y [um [expr {[[[$block findInst u_part_nw] getBBox] yMin] - [[[$block findInst u_part_sw] getBBox] yMax]}]]
    set widest [expr {max($channel_x, $channel_y)}]
    if {$widest > [dict get $target channel]} {
        fail [format "channels are %.3f and %.3f um wide, over %.1f um" $channel_x $channel_y [dict get $target channel]]
    } else {
        pass [format "channels are %.3f and %.3f um wide" $channel_x $channel_y]
    }
    set misplaced {}
    foreach pin [$block getBTerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
            continue
        }
        set side ""
        foreach {edge patterns} $sides {
            foreach pattern $patterns {
                if {$side eq "" && [string match $pattern [$pin getName]]} {
                    set side $edge
                }
            }
        }
        set box [$pin getBBox]
        set ok 0
        switch $side {
            west {
                set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $part_height && [$box yMax] <= [$die yMax] - $part_height}]
            }
            east {
                set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $part_height && [$box yMax] <= [$die yMax] - $part_height}]
            }
            south {
                set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $part_width && [$box xMax] <= [$die xMax] - $part_width}]
            }
        }
        if {!$ok} {
            lappend misplaced [$pin getName]
        }
    }
    if {[llength $misplaced] > 0} {
        fail "[llength $misplaced] ports lie off their edge's channel mouth, first [lindex $misplaced 0]"
    } else {
        pass "every port lies on its edge at the channel mouth"
    }
}

# MACROS
# A partition counts as its L, a memory as its bounding box.
proc block_shapes {inst} {
    if {[[$inst getMaster] getName] eq "echo_partition"} {
        return [partition_shapes $inst]
    }
    set box [$inst getBBox]
    return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set macros {}
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        dict set outlines $inst [block_shapes $inst]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    set expected [expr {[dict get $target notch] ? {R0 MY} : {R0 MY MX R180}}]
    if {[string match fakeram* [[$inst getMaster] getName]] && $orient ni {R0 MY}} {
        fail "$name is $orient, not R0 or MY"
    } elseif {$orient ni $expected} {
        fail "$name is $orient"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name reaches past the die"
    }
    if {$notch > 0 && [overlaps $box $notch_x $notch_y [$die xMax] [$die yMax]]} {
        fail "$name reaches into the notch"
    }
    # The pin edge is west at R0 and east at MY, and must face cells.
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
        if {[um [expr {abs($pin_x - ($orient eq "R0" ? [$die xMin] : [$die xMax]))}]] < 5.0} {
            fail "$name has its pin edge against the die edge"
        }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        foreach shape [dict get $outlines $inst] {
            foreach other_shape [dict get $outlines $other] {
                lassign $other_shape x0 y0 x1 y1
                lassign $shape a0 b0 a1 b1
                if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
                    fail "$name overlaps [$other getName]"
                }
            }
        }
    }
}
pass "checked [llength $macros] macros for orientation, outline, overlap and pin edge"

# CELLS IN THE NOTCHES
# The top's cells stand in the partitions' notches. None may reach into a
# partition's L, and the legality check, run against the stand-ins, must
# pass.
set outlined {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "echo_partition"} {
        lappend outlined $inst
    }
}
if {[llength $outlined] > 0} {
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach partition $outlined {
            foreach shape [dict get $outlines $partition] {
                if {[overlaps $box {*}$shape]} {
                    incr inside
                }
            }
        }
    }
    if {$inside > 0} {
        fail "$inside cells reach into a partition's L outline"
    } else {
        pass "no cell reaches into a partition's L outline"
    }

    if {$stand_ins == 0} {
        fail "the legality check needs the partitions as their stand-ins, and none was found"
    } elseif {$legal} {
        pass "the legality check passes, with the $stand_ins partitions as their stand-ins"
    } else {
        fail "the legality check fails, with the partitions as their stand-ins: $legal_result"
    }
}

# CENTRAL SQUARE
# Every top cell and memory stands in the central square that the notches
# and the channels' crossing form. The channel arms carry wires alone.
if {$design eq "cascavel"} {
    lassign [central_square $block] square_x0 square_y0 square_x1 square_y1
    set outside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "echo_partition" || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $square_x0 || [$box yMin] < $square_y0 || [$box xMax] > $square_x1 || [$box yMax] > $square_y1} {
            lappend outside [$inst getName]
        }
    }
    set square [format "%.3f um on a side" [um [expr {$square_x1 - $square_x0}]]]
    if {[llength $outside] > 0} {
        fail "[llength $outside] top cells or memories stand outside the central square ($square), first [lrange $outside 0 4]"
    } else {
        pass "every top cell and memory stands in the central square, $square"
    }
}

# NOTCH SIZE
# The notch is the smallest multiple of 8.64 um at which the central square
# holds the synthesized top at the partitions' utilization. Flops count at
# their scan twins' area, with an end flop for each partition chain and a
# lockup latch for each top chain, as the specification's rule counts them.
if {$design eq "cascavel"} {
    set synthesized 0
    set cell_area 0.0
    set memory_area 0.0
    set file [open $::env(NETLIST)]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> cell]} {
            continue
        }
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL" || $cell eq "echo_partition"} {
            continue
        }
        if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
            set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set memory_area [expr {$memory_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr synthesized
        }
    }
    close $file
    foreach {cell count} [list DFFHQNx1_ASAP7_75t_R [expr {4 * [dict get $settings PARTITION_CHAINS]}] \
        DLLx1_ASAP7_75t_R [dict get $settings SCAN_CHAINS]] {
        set master [[ord::get_db] findMaster $cell]
        set cell_area [expr {$cell_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set channel_step [dict get $settings TOP_CHANNEL]
    set side [expr {sqrt(($cell_area + $memory_area) / [dict get $settings TOP_UTILIZATION])}]
    set rule [expr {ceil(($side - $channel_step) / 2 / 8.64 - 1e-9) * 8.64}]
    set notch $::env(PARTITION_NOTCH)
    set message [format "notch %.2f um, rule %.2f um from %d synthesized cells (%.1f um2 with scan, memories %.1f um2)" \
        $notch $rule $synthesized $cell_area $memory_area]
    if {$synthesized == 0 || abs($notch - $rule) > 1e-6} {
        fail $message
    } else {
        pass $message
    }
}

# SUPPLY LAYERS
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set grid_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set grid_top [[$tech findLayer [dict get $target grid_top]] getRoutingLevel]
set extra {}
foreach layer [dict keys $grid_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $grid_top} {
        lappend extra $layer
    }
}
if {[llength $extra] > 0} {
    fail "the power grid reaches [lsort $extra], above [dict get $target grid_top]"
} else {
    pass "the power grid stays on [lsort [dict keys $grid_layers]]"
}

# CHAINS
# Each chain is traced in the netlist from its scan_in pin to its scan_out
# pin, through the buffers and inverters that placement put on its nets, and
# compared with the chain file.
proc scan_excluded_name {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Returns the next scan input (SI of a scan flop, D of a lockup latch) or the
# named port behind a net, with the number of inverters passed on the way.
proc chain_next {net port} {
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        foreach pin [$net getBTerms] {
            if {[$pin getName] eq $port} {
                return [list port $pin $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                return [list element $iterm $inversions]
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
                    }
                }
            }
        }
    }
    return ""
}

set listed {}
set file [open $::env(CHAINS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position instance cell inverted
    dict lappend listed $chain [list $instance $inverted]
}
close $file

set first_port [expr {$design eq "cascavel" ? 24 : 0}]
set chain_count [dict get $target chains]
set excluded {}
if {[dict exists $settings SCAN_EXCLUDE]} {
    set excluded [dict get $settings SCAN_EXCLUDE]
}
set lengths {}
set chained {}
set hops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set traced {}
    set inverted 0
    set length 0
    set previous ""
    while {1} {
        set next [chain_next $net "scan_out\[$port\]"]
        if {$next eq ""} {
            fail "chain $chain is open after [llength $traced] elements"
            break
        }
        lassign $next kind pin inversions
        set inverted [expr {($inverted + $inversions) % 2}]
        if {$kind eq "port"} {
            break
        }
        set inst [$pin getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set inverted [expr {1 - $inverted}]
            incr length
            dict set chained [$inst getName] $chain
            if {$previous ne ""} {
                set a [$previous getBBox]
                set b [$inst getBBox]
                lappend hops [um [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]]
            }
            set previous $inst
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
        lappend traced [list [$inst getName] $inverted]
        dict set chained [$inst getName] $chain
        if {$net eq "NULL"} {
            fail "chain $chain is open after [$inst getName]"
            break
        }
    }
    lappend lengths $length
    if {![dict exists $listed $port] || [dict get $listed $port] ne $traced} {
        fail "chain $chain in the netlist differs from the chain file"
    }
    if {[llength $traced] == 0} {
        continue
    }
    set last [lindex $traced end 0]
    if {[dict get $target notch] && ![string match DLL* [[[$block findInst $last] getMaster] getName]]} {
        fail "chain $chain does not end on a lockup latch"
    }
    if {[scan_excluded_name $last $excluded]} {
        fail "chain $chain ends on $last, which is kept out of the chains"
    }
}

# PARTITION CHAIN ENDS
# At the top, scan_out[6p + j] leaves a rising-edge flop whose D is chain j
# of partition p.
proc chain_driver {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $driver
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

if {$design eq "cascavel"} {
    set broken {}
    set partition 0
    foreach name {u_part_sw u_part_se u_part_nw u_part_ne} {
        for {set chain 0} {$chain < 6} {incr chain} {
            set port [expr {6 * $partition + $chain}]
            set driver [chain_driver [[$block findBTerm "scan_out\[$port\]"] getNet]]
            set flop [expr {$driver eq "" ? "" : [$driver getInst]}]
            if {$flop eq "" || ![string match DFFHQN* [[$flop getMaster] getName]]} {
                lappend broken $port
                continue
            }
            set source [chain_driver [[$flop findITerm D] getNet]]
            if {$source eq "" || [[$source getInst] getName] ne $name || [[$source getMTerm] getName] ne "scan_out\[$chain\]"} {
                lappend broken $port
            }
        }
        incr partition
    }
    if {[llength $broken] > 0} {
        fail "partition chains without their end flop: scan_out $broken"
    } else {
        pass "all 24 partition chains leave through an end flop"
    }
}

# Spare cells stay off the chains.
source [file join [file dirname [info script]] spare_cells.tcl]
set chained_spares [lsearch -all -inline -glob [dict keys $chained] $::spare_prefix*]
# A spare flop that a metal-only change has taken joins a chain, and the
# change's record lists it.
source [file join [file dirname [info script]] spares_taken.tcl]
foreach name [dict keys [spares_taken]] {
    set chained_spares [lsearch -all -inline -exact -not $chained_spares $name]
}
if {[llength $chained_spares] > 0} {
    fail "[llength $chained_spares] spare cells are in a chain, first [lindex $chained_spares 0]"
}

set total 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $::spare_prefix* [$inst getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            fail "scan flop [$inst getName] is in no chain"
            break
        }
        if {[scan_excluded_name [$inst getName] $excluded]} {
            fail "[$inst getName] is kept out of the chains but is chained"
        }
    }
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread [expr {max(abs([tcl::mathfunc::max {*}$lengths] - $mean), abs([tcl::mathfunc::min {*}$lengths] - $mean)) / $mean}]
if {$spread > $balance} {
    fail [format "chain lengths %s lie up to %.1f%% from their mean" $lengths [expr {100 * $spread}]]
} else {
    pass [format "%d chains of %s flops, within %.2f%% of their mean" $chain_count $lengths [expr {100 * $spread}]]
}
set hop [expr {[llength $hops] ? [tcl::mathop::+ {*}$hops] / [llength $hops] : 0}]
if {$hop > $hop_limit} {
    fail [format "chains step %.1f um between flops on average, over %.1f um" $hop $hop_limit]
} else {
    pass [format "chains follow placement, %.1f um between flops on average" $hop]
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
