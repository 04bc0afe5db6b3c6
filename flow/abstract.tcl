set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

if {[info exists ::env(LEF)]} {
    # OUTLINE
    # The top may cross the partition on M7 only, so the L is closed on every
    # layer that the partition routes on. The notch stays open, and the L is
    # closed only up to 0.8 um short of the notch edges, so that the top's
    # wires reach the pins from the notch.
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    set die [$block getDieArea]
    set notch [expr {round($::env(PARTITION_NOTCH) * $micron)}]
    set notch_x [expr {[$die xMax] - $notch}]
    set notch_y [expr {[$die yMax] - $notch}]
    set clearance [expr {round(0.8 * $micron)}]
    set top_layer [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
    set closed {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > $top_layer} {
            continue
        }
        lappend closed $layer
    }

    # EDGE BAND
    # The writer would grow the routed wires until they merge, over the pins
    # and into the notch. Instead every wire and via shape of the partition in
    # the band along the notch edges, or in the notch, is kept exactly as an
    # obstruction, and the rest of the wiring is dropped from the abstract,
    # which the closed L covers. A wire of a pin's own net that touches the
    # pin is left out, so that the top's wire can land on the pin.
    set band_x [expr {$notch_x - $clearance}]
    set band_y [expr {$notch_y - $clearance}]
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    proc in_band {x0 y0 x1 y1} {
        upvar band_x band_x band_y band_y
        return [expr {$x1 > $band_x && $y1 > $band_y}]
    }
    proc touches {rect others} {
        lassign $rect x0 y0 x1 y1
        foreach other $others {
            lassign $other a0 b0 a1 b1
            if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
                return 1
            }
        }
        return 0
    }
    set kept 0
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set own_pins [expr {[dict exists $pins [$net getName]] ? [dict get $pins [$net getName]] : {}}]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                set boxes {}
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set origin [$via getBBox]
                    set dx [expr {[$shape xMin] - [$origin xMin]}]
                    set dy [expr {[$shape yMin] - [$origin yMin]}]
                    foreach box [$via getBoxes] {
                        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                    }
                } else {
                    lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                foreach box $boxes {
                    lassign $box layer x0 y0 x1 y1
                    if {![in_band $x0 $y0 $x1 $y1] || [touches [list $x0 $y0 $x1 $y1] $own_pins]} {
                        continue
                    }
                    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                    incr kept
                }
            }
            odb::dbWire_destroy $wire
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set boxes {}
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set origin [$via getBBox]
                    set dx [expr {[$box xMin] - [$origin xMin]}]
                    set dy [expr {[$box yMin] - [$origin yMin]}]
                    foreach part [$via getBoxes] {
                        lappend boxes [list [$part getTechLayer] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                            [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
                    }
                } else {
                    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                foreach part $boxes {
                    lassign $part layer x0 y0 x1 y1
                    if {[in_band $x0 $y0 $x1 $y1]} {
                        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                        incr kept
                    }
                }
            }
            odb::dbSWire_destroy $swire
        }
    }
    utl::report "Abstract: $kept wire and via shapes kept in the band along the notch edges"

    foreach layer $closed {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $band_y
        odb::dbObstruction_create $block $layer [$die xMin] $band_y $band_x [$die yMax]
    }
    write_abstract_lef -bloat_factor 0 $::env(LEF)
}

if {[info exists ::env(LIBERTY)]} {
    # TIMING VIEW
    set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
    foreach flavour {RVT LVT SLVT} {
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2{11120,20122,20123}.lib*]] {
            read_liberty $library
        }
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    # A routed database comes with its extraction and a built tree, so the
    # port budgets follow the registers' mean clock arrival.
    source $platform/setRC.tcl
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
    } else {
        read_sdc $::env(SDC)
        estimate_parasitics -placement
    }
    write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(LIBERTY)
}
