source [file join [file dirname [info script]] .. scripts spare_cells.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Each spare cell with its master, lower left corner and orientation, in
# the order of its group and the group's list.
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::spare_prefix* $name]} {
        continue
    }
    if {![$inst isPlaced]} {
        utl::error FLW 903 "Spares: $name is not placed"
    }
    set box [$inst getBBox]
    regexp "^${::spare_prefix}(\\d+)_" $name -> group
    lappend rows [list $group $name [[$inst getMaster] getName] \
        [format %.3f [expr {[$box xMin] / double($micron)}]] [format %.3f [expr {[$box yMin] / double($micron)}]] [$inst getOrient]]
}
if {[llength $rows] == 0} {
    utl::error FLW 904 "Spares: the layout holds no cell named $::spare_prefix*"
}

set file [open $::env(LIST) w]
puts $file "instance\tcell\tx_um\ty_um\torientation"
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    puts $file [join [lrange $row 1 end] \t]
}
close $file
utl::report "Spares: [llength $rows] cells listed in $::env(LIST)"
