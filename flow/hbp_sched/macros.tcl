# Scheduler macro placement

source [file join [file dirname [info script]] .. scripts macro_columns.tcl]

set lists [hbp_macros_of fakeram7_256x32]

# Stand the two list memories as a mirrored pair near the west edge
# Both are written from the queue manager's ports and read by the pick, so
# their pins face a shared channel between them, with the input registers west
# of the pair and the pick and timers east of it.
hbp_place_columns [list \
  {gap 10 2} \
  [list column MY [lindex $lists 0]] \
  {gap 10 1} \
  [list column R0 [lindex $lists 1]] \
  {gap 20 5} \
]
