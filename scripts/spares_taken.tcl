# Spares that a metal-only change has wired in, from its record, where the
# environment names one: a line "spare NAME ..." for each.
proc spares_taken {} {
    set taken {}
    if {![info exists ::env(SPARES_TAKEN)] || $::env(SPARES_TAKEN) eq ""} {
        return $taken
    }
    set channel [open $::env(SPARES_TAKEN)]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "spare"} {
            dict set taken [lindex $line 1] 1
        }
    }
    close $channel
    return $taken
}
