set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

if {[info exists ::env(LEF)]} {
    # OUTLINE
    # The top may cross the partition on M7 only, so the L is closed on every
    # layer that the partition routes on. The notch stays open, and the L is
    # closed only up to 0.5 um short of the notch edges, so that the top's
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
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > $top_layer} {
            continue
        }
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [expr {$notch_y - $clearance}]
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$notch_y - $clearance}] \
            [expr {$notch_x - $clearance}] [$die yMax]
    }
    write_abstract_lef $::env(LEF)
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
