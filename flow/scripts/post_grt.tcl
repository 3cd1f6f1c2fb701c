# Global route figures

source [file join [file dirname [info script]] timing_summary.tcl]

# Report the timing on the global routes, after their repairs
hbp_timing_summary grt
