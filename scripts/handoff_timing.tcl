source scripts/kit_liberty.tcl
set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

# HAND-OFF FILES
suppress_msg 1212
foreach library [kit_libraries $platform [dict get {slow SS typical TT fast FF} $corner] $work/liberty] {
    read_liberty $library
}
file delete -force $work/liberty
# The partition's views may be taken from elsewhere, to compare another
# set with flat timing.
if {$level eq "cascavel"} {
    set views $handoff/echo_partition
    if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
        set views $::env(PARTITION_VIEWS)
    }
    read_liberty $views/echo_partition_$corner.lib
}
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/${level}_$corner.spef
read_sdc $handoff/$level/${level}_${mode}_$corner.sdc

# ANALYSIS
# Recovery, removal and clock gating checks count, as in sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
report_parasitic_annotation > $work/annotation.txt
set channel [open $work/annotation.txt]
set annotation [string trim [read $channel]]
close $channel
set result [open $work/result.tsv w]
puts $result "annotation\t[join [split $annotation \n] {; }]"

# SLACK
foreach check {setup hold} side {max min} {
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 1
    puts $result [format "slack\t%s\tall\t%.2f" $check [worst_slack -$side]]
}

# ACROSS THE BOUNDARY
# At the top, the paths that start in a partition's timing view or end at
# one, for the comparison with flat timing.
if {$level eq "cascavel"} {
    set copies [get_cells -filter "ref_name == echo_partition" *]
    set outputs [get_pins -of_objects $copies -filter "direction == output"]
    set inputs [get_pins -of_objects $copies -filter "direction == input"]
    foreach check {setup hold} side {max min} {
        # A path found by one search is gone after the next, so each is read at once.
        set worst none
        foreach {option pins} [list -through $outputs -to $inputs] {
            foreach path [find_timing_paths -path_delay $side $option $pins -group_path_count 1] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        puts $result [format "slack\t%s\tboundary\t%s" $check [expr {$worst eq "none" ? $worst : [format %.2f $worst]}]]
    }
}
close $result
