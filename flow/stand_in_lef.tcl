lassign $argv source notch stand_in

set file [open $source]
set lines [split [read $file] \n]
close $file

set size {}
foreach line $lines {
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $line -> width height]} {
        set size [list $width $height]
        break
    }
}
if {$size eq ""} {
    puts stderr "stand_in_lef: no SIZE in $source"
    exit 1
}
set lower [format %.3f [expr {$height - $notch}]]
set left [format %.3f [expr {$width - $notch}]]
if {$lower <= 0 || $left <= 0} {
    puts stderr "stand_in_lef: notch $notch does not fit $width x $height"
    exit 1
}

# STAND-IN
# The placers and the legalizer take a block as its bounding box. The top
# places its cells against a stand-in, the rectangle at the outer corner of the
# L, with the partition's pins and obstructions, which reach beyond it. The
# notch is at the master's upper right.
set output {}
foreach line $lines {
    regsub {^MACRO echo_partition$} $line {MACRO echo_partition_placement} line
    regsub {^END echo_partition$} $line {END echo_partition_placement} line
    regsub {^(\s*SIZE\s+).*$} $line "\\1$left BY $lower ;" line
    lappend output $line
}
set file [open $stand_in w]
puts -nonewline $file [join $output \n]
close $file
