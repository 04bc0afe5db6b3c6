# The routed partition's LEF grows its wires until they merge, so that near
# the notch edges its obstructions cover the signal pins and reach several
# microns into the notch, and the router finds no way to the pins. Each
# signal pin's own track is opened again, from the pin 8 um out into the
# notch and 0.1 um to either side, since the merged obstructions are wide
# metal to the router and want more than the plain spacing. Only the pin's
# own net lies on its track, and neighbours stand at least 0.072 um off.
lassign $argv source target
set spacing 0.1
set reach 8.0

proc subtract {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$cx0 > $x0} {
        lappend pieces [list $x0 $y0 $cx0 $y1]
    }
    if {$cx1 < $x1} {
        lappend pieces [list $cx1 $y0 $x1 $y1]
    }
    set left [expr {max($x0, $cx0)}]
    set right [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} {
        lappend pieces [list $left $y0 $right $cy0]
    }
    if {$cy1 < $y1} {
        lappend pieces [list $left $cy1 $right $y1]
    }
    return $pieces
}

# READ
set file [open $source]
set lines [split [read $file] \n]
close $file

# PIN TRACKS
# The notch lies at the master's upper right, so pins along its west edge
# run in x and leave towards +x, and those along its south edge leave
# towards +y.
set section ""
set cuts [dict create]
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {set section pin; set use SIGNAL}
        OBS {set section obs}
        USE {set use [string trimright [lindex $words 1] " ;"]}
        LAYER {set layer [lindex $words 1]}
        RECT {
            if {$section eq "pin" && $use in {SIGNAL CLOCK}} {
                lassign [lrange $words 1 4] x0 y0 x1 y1
                if {$x1 - $x0 > $y1 - $y0} {
                    set cut [list $x0 [expr {$y0 - $spacing}] [expr {$x1 + $reach}] [expr {$y1 + $spacing}]]
                } else {
                    set cut [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] [expr {$y1 + $reach}]]
                }
                dict lappend cuts $layer $cut
            }
        }
        END {if {$section eq "pin"} {set section ""}}
    }
}

# OBSTRUCTIONS
set output [open $target w]
set section ""
set opened 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "OBS"} {
        set section obs
    } elseif {$keyword eq "END"} {
        set section ""
    } elseif {$section eq "obs" && $keyword eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$section eq "obs" && $keyword eq "RECT" && [dict exists $cuts $layer]} {
        set pieces [list [lrange $words 1 4]]
        foreach cut [dict get $cuts $layer] {
            set remaining {}
            foreach piece $pieces {
                lappend remaining {*}[subtract $piece $cut]
            }
            set pieces $remaining
        }
        if {[llength $pieces] != 1 || [lindex $pieces 0] ne [lrange $words 1 4]} {
            incr opened
        }
        foreach piece $pieces {
            puts $output [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$piece]
        }
        continue
    }
    puts $output $line
}
close $output
puts "Opened pin tracks through $opened obstructions on [join [dict keys $cuts] {, }]"
