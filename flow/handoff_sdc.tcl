source scripts/kit_liberty.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set corners {slow SS fast FF}

# LAYOUT AND TIMING VIEWS
# The port budgets are resolved against the slow and fast corners together,
# so that the register that stands for the mean clock arrival is the one
# nearest it at both.
read_db $::env(DATABASE)
define_corners {*}[dict keys $corners]
dict for {corner kit} $corners {
    foreach library [kit_libraries $platform $kit $::env(WORK)/liberty_$corner] {
        read_liberty -corner $corner $library
    }
    if {$design eq "cascavel"} {
        read_liberty -corner $corner $::env(PARTITION_VIEWS)/echo_partition_$corner.lib
    }
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$design/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(SDC_OUT).written

# DRIVING CELLS
# The writer names the slow corner's library for the driving cell. It is
# taken out, so that a timer finds the cell in whatever corner it reads.
set channel [open $::env(SDC_OUT).written]
set text [read $channel]
close $channel
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $channel
file delete $::env(SDC_OUT).written
