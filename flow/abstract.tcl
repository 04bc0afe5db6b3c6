set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# The block's own abstract is its outline with the tool's merged
# obstructions, since nothing is placed against its edges.
if {[info exists ::env(LEF)] && $::env(DESIGN) eq "cascavel"} {
    write_abstract_lef $::env(LEF)
} elseif {[info exists ::env(LEF)]} {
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
    # which the closed L covers. Where the pin's own wire runs on in line
    # behind the pin, the pin is lengthened over it, since the top's wire may
    # end there and must take it for the same net, not for an obstruction.
    # A pin stays one rectangle, which the top's macro placement aligns to
    # its tracks, and ends at the band's inner edge.
    set band_x [expr {$notch_x - $clearance}]
    set band_y [expr {$notch_y - $clearance}]
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            dict set pins [[$bterm getNet] getName] [lindex [$bterm getBPins] 0]
        }
    }
    # The shapes of a via placed at the given bounding box, by layer.
    proc via_boxes {via x y} {
        set origin [$via getBBox]
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x - [$origin xMin]}] \
                [expr {[$box yMin] + $y - [$origin yMin]}] [expr {[$box xMax] + $x - [$origin xMin]}] \
                [expr {[$box yMax] + $y - [$origin yMin]}]]
        }
        return $boxes
    }
    set kept 0
    set own_shapes [dict create]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set own_pin [expr {[dict exists $pins [$net getName]] ? [dict get $pins [$net getName]] : ""}]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set boxes [via_boxes [$shape getTechVia] [$shape xMin] [$shape yMin]]
                } else {
                    set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                foreach box $boxes {
                    lassign $box layer x0 y0 x1 y1
                    if {$x1 <= $band_x || $y1 <= $band_y} {
                        continue
                    }
                    if {$own_pin ne ""} {
                        dict lappend own_shapes $own_pin [list $layer $x0 $y0 $x1 $y1]
                    } else {
                        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                    }
                    incr kept
                }
            }
            odb::dbWire_destroy $wire
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set boxes [via_boxes $via [$box xMin] [$box yMin]]
                } else {
                    set boxes [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
                foreach part $boxes {
                    lassign $part layer x0 y0 x1 y1
                    if {$x1 > $band_x && $y1 > $band_y} {
                        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                        incr kept
                    }
                }
            }
            odb::dbSWire_destroy $swire
        }
    }
    # PINS IN LINE
    set lengthened 0
    dict for {bpin shapes} $own_shapes {
        set box [lindex [$bpin getBoxes] 0]
        set pin_layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1
        set across_x [expr {$px1 - $px0 < $py1 - $py0}]
        set growing 1
        set left $shapes
        while {$growing} {
            set growing 0
            set rest {}
            foreach item $left {
                lassign $item layer x0 y0 x1 y1
                set in_line [expr {$across_x ? ($x0 == $px0 && $x1 == $px1) : ($y0 == $py0 && $y1 == $py1)}]
                if {$layer eq $pin_layer && $in_line && $x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
                    set px0 [expr {max($band_x, min($px0, $x0))}]
                    set py0 [expr {max($band_y, min($py0, $y0))}]
                    set px1 [expr {max($px1, $x1)}]
                    set py1 [expr {max($py1, $y1)}]
                    set growing 1
                } else {
                    lappend rest $item
                }
            }
            set left $rest
        }
        if {$px0 != [$box xMin] || $py0 != [$box yMin] || $px1 != [$box xMax] || $py1 != [$box yMax]} {
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $pin_layer $px0 $py0 $px1 $py1
            incr lengthened
        }
        foreach item $left {
            odb::dbObstruction_create $block {*}$item
        }
    }
    utl::report "Abstract: $kept wire and via shapes kept in the band along the notch edges, $lengthened pins lengthened"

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
    if {$::env(DESIGN) eq "cascavel"} {
        read_liberty $::env(PARTITION_VIEW_DIR)/echo_partition_$::env(CORNER).lib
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
