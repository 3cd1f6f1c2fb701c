# Scheduler scan chains

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
source [file join [file dirname [info script]] spares_near.tcl]

# Put a spare cluster beside each preference flop, ahead of the stitch so that
# its flop joins a chain
hbp_spares_near {^u_eligible\.prefer_write\[}

# Stitch four chains on clk to scan_in[3:0] and scan_out[3:0]
hbp_stitch_chains {clk {0 1 2 3}}
