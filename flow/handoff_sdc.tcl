source scripts/kit_liberty.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set corner $::env(CORNER)

# LAYOUT AND TIMING VIEWS
# One corner a session, on the final DEF, as sign-off times the layout. The
# register that stands for the mean clock arrival is then the one nearest
# it at this corner. Chosen at slow and fast together, it put the top's
# hold at the typical corner 1.14 ps from sign-off's (run H2).
set lefs [concat $platform/lef/asap7_tech_1x_201209.lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] \
    [lmap macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} { string cat $platform/lef/$macro.lef }]]
if {$design eq "cascavel"} {
    lappend lefs $::env(PARTITION_VIEWS)/echo_partition.lef
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(DEF)
foreach library [kit_libraries $platform [dict get {slow SS typical TT fast FF} $corner] $::env(WORK)/liberty] {
    read_liberty $library
}
if {$design eq "cascavel"} {
    read_liberty $::env(PARTITION_VIEWS)/echo_partition_$corner.lib
}
read_spef $::env(SPEF_PREFIX)_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$design/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(SDC_OUT).written

# DRIVING CELLS
# The writer names the corner's own library for the driving cell. It is
# taken out, so that a timer finds the cell in whatever corner it reads.
set channel [open $::env(SDC_OUT).written]
set text [read $channel]
close $channel
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $channel
file delete $::env(SDC_OUT).written
