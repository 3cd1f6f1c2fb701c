# Slice scan chains

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# Stitch four chains on clk and one on axi_clk; bits 19 to 0 belong to the partitions
hbp_stitch_chains {clk {20 21 22 23} axi_clk {24}}
