set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER
foreach flavour {RVT LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2{11120,20122,20123}.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach library [split [string trim $::env(EXTRA_LIBS)]] {
    read_liberty $library
}

read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
# Clocks are ideal before the tree, so setup is the figure that counts here.
set report [open $::env(REPORT) w]
puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
close $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end \
    -digits 1 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $::env(REPORT)

# CONGESTION
set ::env(MIN_ROUTING_LAYER) $::env(MIN_LAYER)
set ::env(MAX_ROUTING_LAYER) $::env(MAX_LAYER)
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(CONGESTION)
