# The kit's clock gates pass CLK to GCLK only "when" ENA or SE is high, so
# OpenSTA passes no clock through a gate whose SE is held at 1 by test_mode.
# The sequential library is therefore read from a copy in folder without
# that condition, as sign-off reads it, so that the gated registers stay
# timed in shift and capture.
proc kit_libraries {platform corner folder} {
    set libraries {}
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
                file mkdir $folder
                set library $folder/[file tail $library]
                set channel [open $library w]
                puts -nonewline $channel $text
                close $channel
            }
            lappend libraries $library
        }
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
    return $libraries
}
