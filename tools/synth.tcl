lassign $argv top out sdc boxes
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views in ns and pF come last.
foreach vt {LVT RVT SLVT} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# Every flop must have a scan twin, because the flow swaps them all to SDFH after the floorplan.
# DFFHQx4 and DFFLQx4 have none, and the scan flops themselves come in only with that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# DESIGN
set_thread_count 4
set options {}
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$sources
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% past the sign-off derate, to leave room for what placement and wiring lose.
set_timing_derate -late 1.10

# BUILD
synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/$top.v
write_reference $out/reference.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/usage.txt

# CELLS BY UNIT
# A flat instance name begins with the path of its unit, so the first part
# names the unit, or the first two inside a generate block.
set cells {}
set slvt {}
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    set parts [split $name .]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "glue"}]
    if {[string match g_* $unit] && [llength $parts] > 2} {
        set unit [join [lrange $parts 0 1] .]
    }
    dict incr cells $unit
    dict incr cells total
    if {[string match *_ASAP7_75t_SL $cell]} {
        dict incr slvt $unit
        dict incr slvt total
    }
}
close $netlist

set report [open $out/units.txt w]
puts $report [format "%-24s %8s %8s %7s" unit cells slvt share]
foreach unit [concat [lsort [dict keys [dict remove $cells total]]] total] {
    set count [dict get $cells $unit]
    set fast [expr {[dict exists $slvt $unit] ? [dict get $slvt $unit] : 0}]
    puts $report [format "%-24s %8d %8d %6.1f%%" $unit $count $fast [expr {100.0 * $fast / $count}]]
}
close $report
