set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set work $::env(FLAT_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set result [open $work/result.tsv w]
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF} {
    puts $result "input\t$name\t$::env($name)"
}

# LIBRARIES
# The kit's clock gates pass CLK to GCLK only "when" ENA or SE is high, so
# OpenSTA passes no clock through a gate whose SE is held at 1 by test_mode.
# A copy without that condition is read, as sign-off does, so that the gated
# registers stay timed in shift and capture.
file mkdir $work/liberty
foreach flavour {RVT LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2{11120,20122,20123}.lib*]] {
        if {[string match *_SEQ_* $library]} {
            set channel [open $library]
            set text [read $channel]
            close $channel
            set gates [regexp -all {cell \(ICG} $text]
            set removed [regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
            if {$gates == 0 || $removed != $gates} {
                error "$library: $removed clock gate conditions removed for $gates gates"
            }
            set library $work/liberty/[file tail $library]
            set channel [open $library w]
            puts -nonewline $channel $text
            close $channel
        }
        read_liberty $library
    }
}
file delete -force $work/liberty
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cascavel
set copies [lsort [lmap cell [get_cells -filter "ref_name == echo_partition" *] { get_full_name $cell }]]
puts "partition copies: $copies"

# PARASITICS
# The top's extraction ends at the copies' pins, and each copy's nets are
# joined to it there.
if {$::env(FLAT_TOP_SPEF) ne "none"} {
    read_spef $::env(FLAT_TOP_SPEF)
} else {
    puts "top parasitics: none"
}
foreach copy $::env(FLAT_SPEF_COPIES) {
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

# ANNOTATION
# A driver without a net, or whose net has no load, such as an unused adder
# carry, has no wire and is not counted.
proc loads {net} {
    set found {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] eq ([get_property $pin is_port] ? "output" : "input")} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

report_parasitic_annotation -report_unannotated > $work/unannotated.txt
set channel [open $work/unannotated.txt]
set lines [split [read $channel] \n]
close $channel
foreach scope [concat top $copies] {
    set missing($scope) 0
    set partial($scope) 0
}
set kind ""
foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
        set kind [expr {$part eq "" ? "missing" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} continue
    # The report escapes brackets inside hierarchical names.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {\\ ""} $name]]
    }
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [loads $net] eq ""} continue
    }
    set scope [lindex [split $name /] 0]
    if {$scope ni $copies} {
        set scope top
    }
    incr ${kind}($scope)
}
foreach scope [concat top $copies] {
    puts "annotation $scope: $missing($scope) loaded drivers unannotated, $partial($scope) in part"
    puts $result "annotation\t$scope\t$missing($scope)\t$partial($scope)"
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival of the top's own registers,
# as in the top's sign-off, where the copies are macros. While the SDC is
# read, all_registers leaves the copies' registers out of that mean.
rename all_registers all_registers_of_design
proc all_registers {args} {
    lmap object [all_registers_of_design {*}$args] {
        if {[lindex [split [get_full_name $object] /] 0] in $::copies} continue
        set object
    }
}
set ::clock_tree_built 1
read_sdc constraints/cascavel/$mode.sdc
rename all_registers {}
rename all_registers_of_design all_registers
set_propagated_clock [all_clocks]

# PARTITION EXCEPTIONS
# In bist the partition's own SDC holds each lane's memory multiplexer by its
# March controller's active register. The top's SDC holds only the top's
# three controllers, so each copy's are held here. The partition's false path
# to scan_out is the top's false path through u_part_*/scan_out*.
if {$mode eq "bist"} {
    foreach copy $copies {
        set_case_analysis 0 [get_pins -of_objects [get_cells $copy/*u_march.active*] -filter "direction == output"]
    }
}

# The partition's sign-off holds test_mode and scan_en at its own ports,
# where here the top drives them, so the cells behind each copy's pins must
# see the values of the top's ports.
set mismatched 0
foreach port {test_mode scan_en} {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    foreach copy $copies {
        set loads [loads [get_nets $copy/$port]]
        if {$loads eq ""} {
            puts "$copy/$port reaches no cell"
            incr mismatched
        }
        foreach load $loads {
            set inside [sta::pin_sim_logic_value $load]
            if {$inside ne $value} {
                puts "[get_full_name $load] holds $inside, the port $port holds $value"
                incr mismatched
            }
        }
    }
}
puts $result "constants\t$mismatched"

# TIMING
foreach check {setup hold} side {max min} {
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    puts [format "%s: worst %.1f ps, TNS %.1f ps, %d failing endpoints" $check $worst $total $failing]
    puts $result [format "slack\t%s\tall\t%.1f\t%.1f\t%d" $check $worst $total $failing]
}

# ACROSS THE BOUNDARY
set boundary [get_pins -of_objects [get_cells $copies]]
foreach check {setup hold} side {max min} {
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
    set slacks {}
    foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 10000000] {
        set endpoint [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    set worst none
    set total 0.0
    set failing 0
    foreach slack [dict values $slacks] {
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst ne "none"} {
        set worst [format %.1f $worst]
    }
    puts [format "%s across the boundary: worst %s ps, TNS %.1f ps, %d failing endpoints" $check $worst $total $failing]
    puts $result [format "slack\t%s\tboundary\t%s\t%.1f\t%d" $check $worst $total $failing]
}
close $result
