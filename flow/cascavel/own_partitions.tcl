# The databases from the grid on hold the partitions' stand-ins.
# Views that leave the flow take the partitions' own masters.
source [file join [file dirname [info script]] placement_outline.tcl]
partitions_from_stand_ins
