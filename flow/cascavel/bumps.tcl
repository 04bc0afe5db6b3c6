# BUMP ARRAY
# One 50 um array centred on the die, VDD at the centre and VSS between, so
# that the two nets alternate in a checkerboard. Bumps keep half a pad clear
# of the die edge.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]
set pitch 50.0
set clear 8.0

set file [open $::env(BUMPS) w]
puts $file "net,x,y"
set reach_x [expr {int(floor(($width / 2 - $clear) / $pitch))}]
set reach_y [expr {int(floor(($height / 2 - $clear) / $pitch))}]
for {set row [expr {-$reach_y}]} {$row <= $reach_y} {incr row} {
    for {set column [expr {-$reach_x}]} {$column <= $reach_x} {incr column} {
        set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        puts $file [format "%s,%.3f,%.3f" $net [expr {$width / 2 + $column * $pitch}] [expr {$height / 2 + $row * $pitch}]]
    }
}
close $file
