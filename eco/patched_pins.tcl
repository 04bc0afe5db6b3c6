set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
foreach flavour {RVT LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2{11120,20122,20123}.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(PARTITION_LIB)

# LAYOUT AND PARASITICS
# Sign-off's own copy of the ECO'd layout and its extraction of it.
read_db $::env(SIGNOFF)/layout/final.odb
read_spef $::env(SIGNOFF)/parasitics/$corner.spef
read_sdc constraints/cascavel/$mode.sdc
set_propagated_clock [all_clocks]

# PATCHED PINS
# Each data pin that the ECO timed, with the ECO's figure of its last round
# beside the figure under sign-off's extraction.
set figures {}
set channel [open $::env(RECORD)]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "hold"} {
        lassign $line - round name hold setup
        dict set figures $name [list $round $hold $setup]
    }
}
close $channel
if {![dict size $figures]} {
    error "$::env(RECORD) holds no hold figures"
}
set out [open $::env(OUT) w]
puts $out "mode\tcorner\tpin\tround\teco_hold_ps\teco_setup_ps\thold_ps\tsetup_ps"
dict for {name figure} $figures {
    lassign $figure round hold setup
    set pin [get_pins "$name/D"]
    if {[llength $pin] != 1} {
        error "no single pin $name/D"
    }
    set line [list $mode $corner $name $round $hold $setup \
        [format %.1f [get_property $pin slack_min]] [format %.1f [get_property $pin slack_max]]]
    puts $out [join $line \t]
    puts [join $line \t]
}
close $out
