set block [ord::get_db_block]

# NOTCH EDGE BLOCKAGES
# They served the grid builder only, and signal wires reach the partitions'
# pins through the notches.
foreach blockage $::notch_blockages {
    odb::dbObstruction_destroy $blockage
}

# SUPPLY PINS
# The bump pads are the block's supply pins. The grid builder also makes a
# pin wherever a rail or strap meets the die edge, and those are removed, as
# no supply enters there.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pin [$block findBTerm $name]
    if {$pin eq "NULL"} {
        set pin [odb::dbBTerm_create $net $name]
        $pin setSigType [$net getSigType]
        $pin setIoType INOUT
    }
    foreach bpin [$pin getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                set bpin [odb::dbBPin_create $pin]
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $bpin setPlacementStatus FIRM
            }
        }
    }
}
