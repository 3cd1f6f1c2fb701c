# Lane pins

source [file join [file dirname [info script]] .. scripts pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr { [$core yMin] / double($dbu) }]
set top [expr { [$core yMax] / double($dbu) }]
set middle [expr { ($bottom + $top) / 2.0 }]

# Place the queue manager's segment ports on the west edge
hbp_edge_pins west M4 [hbp_ports {out_*}] $bottom $middle
hbp_edge_pins west M4 [hbp_ports {in_*}] $middle $top

# Place the column side on the east edge, returns low and drains high
# The clock, reset, scan and configuration pins sit in the middle, where the
# column's clock spine passes.
set east_ports [hbp_ports {
  return_* read_grant_* clk rst_n scan_en scan_in* scan_out* cfg_* event_*
  notice_* drain_grant_* drain_*
}]
hbp_edge_pins east M4 $east_ports $bottom $top

# Check that every port found its edge
hbp_check_all_pins_placed
