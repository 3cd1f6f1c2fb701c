# Scheduler pins

source [file join [file dirname [info script]] .. scripts pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr { [$core yMin] / double($dbu) }]
set top [expr { [$core yMax] / double($dbu) }]

# Place the queue manager's ports on the west edge
hbp_edge_pins west M4 [hbp_ports {rd_* free_* wdone_*}] $bottom $top

# Place the lanes' and the column's ports on the east edge, clock in the middle
set east_ports [hbp_ports {
  cmd_* read_grant_* drain_grant_* clk rst_n scan_en scan_in* scan_out* cfg_* event_*
  notice_* return_release*
}]
hbp_edge_pins east M4 $east_ports $bottom $top

# Check that every port found its edge
hbp_check_all_pins_placed
