# FLOW MODE
# The first set_mode drops every constraint that the stage has read, so the
# flow's own constraints are read again under a mode of their own. The port
# delays count from the registers' mean clock arrival, which the
# constraints can find only once the trees stand.
set ::clock_tree_built 1
set_mode flow
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SHIFT AND CAPTURE
# Each scan mode is timed at both corners beside the flow mode, so that
# every repair after the tree also keeps their hold, slew and capacitance.
foreach mode {shift capture} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    source [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
    set_propagated_clock [all_clocks]
}

# The stage writes the constraints of the mode in use with its database.
set_mode flow

# SLACK BY MODE
proc report_scan_modes {} {
    foreach scene [get_scenes] {
        utl::report "Scene [get_name $scene]"
        report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1 -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
