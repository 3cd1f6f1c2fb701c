# Lane macro placement

source [file join [file dirname [info script]] .. scripts macro_columns.tcl]

set residue [hbp_macros_of fakeregfile_64x64]
set staging [hbp_macros_of fakeram_256x128]
set return [hbp_macros_of fakeram7_64x256]

# Arrange the macros along the write data flow, west to east
# Every macro has its pins on its west edge in R0. The residue files face the
# packer in the west strip. The staging banks stand in two mirrored pairs, each
# pair facing a shared channel that holds their write buffers and read mux. The
# return buffers stand side by side against the top edge, facing a shared
# channel of their own, so that the lane's lower half stays open for the wires
# between the banks and the east strip, which holds the return input
# registers, the unpacker and the drain registers. Columns that turn their
# backs to each other keep only the row halos apart.
hbp_place_columns [list \
  {gap 20 5} \
  [list column R0 $residue] \
  {gap 4 0} \
  [list column MY [lindex $staging 0]] \
  {gap 10 1} \
  [list column R0 [lindex $staging 1]] \
  {gap 4 0} \
  [list column MY [lindex $staging 2]] \
  {gap 10 1} \
  [list column R0 [lindex $staging 3]] \
  {gap 4 0} \
  [list column MY [lindex $return 0] top] \
  {gap 10 1} \
  [list column R0 [lindex $return 1] top] \
  {gap 20 4} \
]
