# Slice partitions and pins

# Place the partitions first, since the west pins line up with theirs
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
