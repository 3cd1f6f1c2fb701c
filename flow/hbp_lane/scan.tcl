# Lane scan chains

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# Stitch four chains on clk to scan_in[3:0] and scan_out[3:0]
hbp_stitch_chains {clk {0 1 2 3}}
