set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow routed_rounds.tcl]

# LIBRARIES
# The slow corner times setup and the fast one hold, as in the flow.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${tag}_nldm_2{11120,20122,20123}.lib*]] {
            read_liberty -corner $corner $library
        }
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach library [split [string trim $::env(EXTRA_LIBS_[string toupper $corner])]] {
        read_liberty -corner $corner $library
    }
}

read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(PATCH)

set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
    if {[dict exists $::taken_by $name]} {
        return [dict get $::taken_by $name]
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the layout"
    }
    return $inst
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES
# Spare cells carry the prefix spare_, with their inputs tied and their
# outputs open. A spare serves a new cell of the same function (the cell
# name without its drive strength and flavour) and the same signal pins.
set free_spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend free_spares $inst
    }
}
set spare_cells {}
set spare_uses {}
set taken_by {}
set spare_distance [expr {$::env(SPARE_DISTANCE) * [$block getDbUnitsPerMicron]}]
utl::report "ECO: [llength $free_spares] spare cells, used within $::env(SPARE_DISTANCE) um"

proc cell_function {master} {
    if {[regexp {^(\w+?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(R|L|SL)$} [$master getName] - function]} {
        return $function
    }
    return [$master getName]
}

proc signal_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

# The nearest free spare within reach takes every connection of the new
# cell, which is then deleted.
proc take_spare {inst place} {
    lassign $place x y
    set master [$inst getMaster]
    set best {}
    foreach spare $::free_spares {
        if {[cell_function [$spare getMaster]] ne [cell_function $master]} continue
        if {[signal_pins [$spare getMaster]] ne [signal_pins $master]} continue
        lassign [inst_center $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $::spare_distance && ($best eq {} || $distance < [lindex $best 1])} {
            set best [list $spare $distance]
        }
    }
    if {$best eq {}} {
        return {}
    }
    lassign $best spare distance
    # The flow keeps spares dont_touch, which also bars their rewiring.
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend ::touched_nets [$iterm getNet]
            $iterm disconnect
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            [$spare findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set index [lsearch -exact $::free_spares $spare]
    set ::free_spares [lreplace $::free_spares $index $index]
    lappend ::spare_cells $spare
    set name [$inst getName]
    set distance_um [expr {$distance / double([$::block getDbUnitsPerMicron])}]
    dict set ::spare_uses [$spare getName] [list $name [$master getName] $distance_um]
    dict set ::taken_by $name $spare
    dict set ::places [$spare getName] [inst_center $spare]
    utl::report "ECO: $name takes spare [$spare getName] ([[$spare getMaster] getName]), [format %.1f $distance_um] um away"
    odb::dbInst_destroy $inst
    return $spare
}

# The released layout stays where it is: every cell is locked until fill.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set touched_nets {}
set routing_layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $routing_layers
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# NETS AND CELLS OF THE PATCH
# A connection names a net of the patch, an existing cell's pin or a port.
set new_nets {}
proc patch_net {connection} {
    lassign $connection kind first second
    switch $kind {
        net {
            if {![dict exists $::new_nets $first]} {
                dict set ::new_nets $first [odb::dbNet_create $::block $first]
            }
            return [dict get $::new_nets $first]
        }
        pin {
            set net [[[find_inst $first] findITerm $second] getNet]
            if {$net eq "NULL"} {
                error "ECO: pin $first/$second has no net"
            }
            return $net
        }
        port {
            return [[$::block findBTerm $first] getNet]
        }
    }
    error "ECO: connection $connection"
}

set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach pin $pins {
        lassign $pin pin_name connection
        set net [patch_net $connection]
        [$inst findITerm $pin_name] connect $net
        lappend touched_nets $net
    }
    lappend new_cells $inst
}

set new_registers {}
foreach register $eco_registers {
    lassign $register name master_name output siblings
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    [$inst findITerm QN] connect [patch_net $output]
    lappend new_registers [list $inst $siblings]
    lappend new_cells $inst
}

# DATA PINS
# Each changed register takes its new logic. The old cone, back to the
# registers, ports and blocks that feed it, loses the cells that then drive
# nothing.
set old_cone {}
foreach entry $eco_data_pins {
    lassign $entry name connection
    set pin [[find_inst $name] findITerm D]
    set old_net [$pin getNet]
    if {$old_net ne "NULL"} {
        $pin disconnect
        lappend touched_nets $old_net
        set pending [list $old_net]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $old_cone [$inst getName]]} continue
                dict set old_cone [$inst getName] $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    set net [patch_net $connection]
    $pin connect $net
    lappend touched_nets $net
}

set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $old_cone] {
        set inst [dict get $old_cone $name]
        set used 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                set used 1
            }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                lappend touched_nets [$iterm getNet]
            }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
        dict unset old_cone $name
        set changed 1
    }
}

# PLACES
# A new cell starts at the mean of the cells that its outputs drive, or of
# all it connects to where it drives only new cells whose place is not yet
# known. The legalizer then moves it to the nearest free sites.
set places {}
foreach inst $new_cells {
    dict set places [$inst getName] {}
}
proc estimate_places {cells} {
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $cells {
            set loads {}
            set others {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $::places [$neighbour getName]]} {
                        set place [dict get $::places [$neighbour getName]]
                        if {$place eq {}} continue
                    } else {
                        set place [inst_center $neighbour]
                    }
                    lappend others $place
                    if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                        lappend loads $place
                    }
                }
            }
            set points [expr {[llength $loads] ? $loads : $others}]
            if {[llength $points]} {
                set x 0
                set y 0
                foreach point $points {
                    incr x [lindex $point 0]
                    incr y [lindex $point 1]
                }
                dict set ::places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
            }
        }
    }
}
estimate_places $new_cells

# NEW REGISTERS
# A new register joins its unit's nearest register on the same clock: it
# takes that register's clock leaf and scan enable, and enters its chain
# right after it.
set chain_rows {}
set chain_file [open $::env(CHAINS)]
gets $chain_file chain_header
while {[gets $chain_file line] >= 0} {
    lappend chain_rows [split $line \t]
}
close $chain_file

set register_cells {}
foreach entry $new_registers {
    lassign $entry inst siblings
    lassign [dict get $places [$inst getName]] x y
    set best {}
    foreach name $siblings {
        set sibling [find_inst $name]
        lassign [inst_center $sibling] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $sibling $distance]
        }
    }
    set sibling [lindex $best 0]
    dict set places [$inst getName] [inst_center $sibling]
    set spare [take_spare $inst [inst_center $sibling]]
    if {$spare ne {}} {
        set index [lsearch -exact $new_cells $inst]
        set new_cells [lreplace $new_cells $index $index $spare]
        set inst $spare
    }
    lappend register_cells $inst
    foreach pin {CLK SE} {
        set net [[$sibling findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }

    set index [lsearch -exact -index 2 $chain_rows [string map {[ \\[ ] \\]} [$sibling getName]]]
    if {$index < 0} {
        set index [lsearch -exact -index 2 $chain_rows [$sibling getName]]
    }
    if {$index < 0 || $index + 1 >= [llength $chain_rows]} {
        error "ECO: [$sibling getName] has no successor in the chain order file"
    }
    lassign [lindex $chain_rows $index] chain position sibling_name sibling_cell inverted
    lassign [lindex $chain_rows [expr {$index + 1}]] next_chain
    if {$next_chain != $chain} {
        error "ECO: [$sibling getName] ends chain $chain"
    }
    set next [find_inst [lindex $chain_rows [expr {$index + 1}] 2]]
    set scan_pin [expr {[string match DLL* [[$next getMaster] getName]] ? "D" : "SI"}]
    set scan_net [[$next findITerm $scan_pin] getNet]
    [$next findITerm $scan_pin] disconnect
    [$next findITerm $scan_pin] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $scan_net
    lappend touched_nets $scan_net

    # The new flop inverts, so every later element of the chain changes parity.
    set row [list $chain [expr {$position + 1}] [$inst getName] [[$inst getMaster] getName] [expr {1 - $inverted}]]
    set rows [lrange $chain_rows 0 $index]
    lappend rows $row
    foreach later [lrange $chain_rows [expr {$index + 1}] end] {
        lassign $later later_chain later_position later_name later_cell later_inverted
        if {$later_chain == $chain} {
            set later [list $later_chain [expr {$later_position + 1}] $later_name $later_cell [expr {1 - $later_inverted}]]
        }
        lappend rows $later
    }
    set chain_rows $rows
    utl::report "ECO: [$inst getName] after [$sibling getName] in chain $chain, position [expr {$position + 1}]"
}

set combinational {}
foreach inst $new_cells {
    if {![[$inst getMaster] isSequential]} {
        lappend combinational $inst
    }
}
estimate_places $combinational

# SPARE CELLS
# A new logic cell whose place lies within SPARE_DISTANCE of a free spare
# of the same function takes that spare instead, so that it changes only
# metal. The spare keeps its place, and its tied inputs are freed.
set remaining {}
foreach inst $new_cells {
    if {[lsearch -exact $spare_cells $inst] >= 0 || [[$inst getMaster] isSequential]} {
        lappend remaining $inst
        continue
    }
    set spare [take_spare $inst [dict get $places [$inst getName]]]
    if {$spare eq {}} {
        lappend remaining $inst
    } else {
        lappend remaining $spare
    }
}
set new_cells $remaining

set placed_cells {}
foreach inst $new_cells {
    if {[lsearch -exact $spare_cells $inst] >= 0} continue
    lappend placed_cells $inst
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::report "ECO: [$inst getName] [[$inst getMaster] getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}
global_connect

# LEGAL PLACES
if {[llength $placed_cells]} {
    detailed_placement
    check_placement -verbose
}
foreach inst $new_cells {
    set box [$inst getBBox]
    utl::report "ECO: [$inst getName] at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}])"
}

# FAR LOADS
# The patch joins its cells to any net of the base that carries the same
# function, wherever that net's driver stands, and a new flop may drive
# loads across the central square. A weak driver on another path would then
# slow that path, and a small flop would drive a long wire with too slow an
# edge. A load of the patch farther than LOAD_DISTANCE from its net's
# driver therefore sits behind a buffer beside that driver, which then sees
# one near input.
set patch_cells {}
foreach inst $new_cells {
    dict set patch_cells [$inst getName] 1
}
set load_distance [expr {$::env(LOAD_DISTANCE) * [$block getDbUnitsPerMicron]}]
set load_buffers {}
set nets_seen {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $nets_seen [$net getName]]} continue
        dict set nets_seen [$net getName] 1
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq {}} continue
        lassign [inst_center $driver] driver_x driver_y
        set far {}
        set farthest 0
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {![$other isInputSignal] || ![dict exists $patch_cells [$load getName]]} continue
            lassign [inst_center $load] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $load_distance} {
                lappend far [get_pins "[$load getName]/[[$other getMTerm] getName]"]
                set farthest [expr {max($farthest, $distance)}]
            }
        }
        if {![llength $far]} continue
        set location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]]
        lassign [insert_hold_buffer $far $::env(LOAD_BUFFER) $location eco_load] buffer nets
        lappend load_buffers $buffer
        lappend new_cells $buffer
        $buffer setPlacementStatus PLACED
        lappend touched_nets {*}$nets
        foreach buffer_net $nets {
            dict set nets_seen [$buffer_net getName] 1
        }
        set farthest_um [expr {$farthest / double([$block getDbUnitsPerMicron])}]
        utl::report "ECO: [llength $far] loads of [$net getName] up to [format %.1f $farthest_um] um from [$driver getName], behind [$buffer getName]"
    }
}
if {[llength $load_buffers]} {
    detailed_placement
    check_placement -verbose
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set rerouted {}
proc route_touched {round} {
    foreach name [route_again $::touched_nets $::env(REPORTS)/eco_route_drc_$round.rpt] {
        dict set ::rerouted $name 1
    }
    set ::touched_nets {}
}
route_touched 0

# HOLD
# The patched data pins are timed on the routed layout with OpenROAD's
# extraction, which sign-off uses too, since the placement estimate read
# 11 ps more hold at a read data pin than sign-off did (run E2). A pin that
# holds less than the flow's margin gets a buffer in front of it, beside its
# register, and the touched nets are routed and extracted again.
set_propagated_clock [all_clocks]
set endpoints {}
foreach entry $eco_data_pins {
    lappend endpoints [find_inst [lindex $entry 0]]
}
foreach inst $register_cells {
    if {[lsearch -exact $endpoints $inst] < 0} {
        lappend endpoints $inst
    }
}
set hold_buffers {}
set hold_figures {}
for {set round 1} {1} {incr round} {
    extract_routed $::env(WORK)/eco_round_$round.def $::env(WORK)/eco_round_$round.spef \
        $::env(WORK)/eco_extract_$round.log $::env(EXTRACT_LEFS) $::env(THREADS)
    set short {}
    foreach inst $endpoints {
        set pin [get_pins "[$inst getName]/D"]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        lappend hold_figures [list $round [$inst getName] $hold $setup]
        utl::report "ECO: round $round, [$inst getName]/D hold [format %.1f $hold] ps, setup [format %.1f $setup] ps, extracted"
        if {$hold < $::env(HOLD_MARGIN)} {
            lappend short $inst
        }
    }
    if {![llength $short] || $round > $::env(HOLD_ROUNDS)} break

    global_route -start_incremental
    foreach inst $short {
        set pin [get_pins "[$inst getName]/D"]
        lassign [inst_center $inst] x y
        lassign [insert_hold_buffer $pin $::env(HOLD_BUFFER) [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] eco_hold] buffer nets
        lappend hold_buffers $buffer
        lappend new_cells $buffer
        $buffer setPlacementStatus PLACED
        lappend touched_nets {*}$nets
        utl::report "ECO: [$inst getName]/D takes hold buffer [llength $hold_buffers]"
    }
    detailed_placement
    check_placement -verbose
    route_touched $round
}

# FILL
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
global_connect
check_placement

# RECORD
# The record lists the new cells, the spares taken, the new clock sinks and
# the removed cells, from which make writes the frozen check's exceptions,
# and the extracted hold of each patched pin in each round.
set added {}
foreach inst $new_cells {
    if {[lsearch -exact $spare_cells $inst] < 0} {
        lappend added $inst
    }
}
set record [open $::env(RECORD) w]
puts $record "cells_added [llength $added]"
puts $record "cells_from_spares [llength $spare_cells]"
puts $record "cells_removed [llength $removed]"
puts $record "nets_rerouted [dict size $rerouted]"
puts $record "load_buffers [llength $load_buffers]"
puts $record "hold_buffers [llength $hold_buffers]"
puts $record "hold_rounds $round"
foreach inst $added {
    set box [$inst getBBox]
    puts $record "added [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
foreach inst $spare_cells {
    lassign [dict get $spare_uses [$inst getName]] original master distance
    puts $record "spare [$inst getName] [[$inst getMaster] getName] $original $master [format %.3f $distance]"
}
foreach inst $register_cells {
    puts $record "sink [$inst getName]"
}
foreach name $removed {
    puts $record "removed $name"
}
foreach figure $hold_figures {
    lassign $figure hold_round name hold setup
    puts $record "hold $hold_round $name [format %.1f $hold] [format %.1f $setup]"
}
foreach name [lsort [dict keys $rerouted]] {
    puts $record "rerouted $name"
}
close $record

set chain_file [open $::env(OUT_CHAINS) w]
puts $chain_file $chain_header
foreach row $chain_rows {
    puts $chain_file [join $row \t]
}
close $chain_file

write_db $::env(OUT_DATABASE)
