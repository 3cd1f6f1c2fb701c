# Slice constraints

# Pick the mode, func unless the caller names another
set mode func
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}

# Core clock
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Declare the AXI4-Lite clock at twice the core period with the same first edge, since it is divided from the core clock
if {$mode eq "shift"} {
  create_clock -name axi_clk -period 5000 -waveform {0 2500} [get_ports axi_clk]
} else {
  create_clock -name axi_clk -period 2352 -waveform {0 1176} [get_ports axi_clk]
}
set_clock_uncertainty -setup 35 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs by mode
if {$mode eq "shift"} {
  # Shift the chains: scan_en is high for the whole mode
  set_case_analysis 1 [get_ports scan_en]
  # Scan test holds the internal resets inactive
  set_case_analysis 1 [get_ports test_mode]
  # Hold both resets inactive, as the tester does while the chains shift
  set_case_analysis 1 [get_ports {rst_n axi_rst_n}]
} else {
  # Run the function: scan_en is low for the whole mode
  set_case_analysis 0 [get_ports scan_en]
  # Run the function: the reset synchronizers drive the internal resets
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# West ports: the queue manager abuts
set_input_delay {*}$core_outside -max 470 [get_ports -filter "direction == input" w_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" w_*]
set_output_delay {*}$core_outside -max 470 [get_ports -filter "direction == output" w_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" w_*]

# East ports: the controllers sit by the PHY
set_input_delay {*}$core_outside -max 590 [get_ports -filter "direction == input" e_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" e_*]
set_output_delay {*}$core_outside -max 590 [get_ports -filter "direction == output" e_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" e_*]

# AXI4-Lite ports
set_input_delay {*}$axi_outside -max 1060 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -max 1060 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# Scan ports
# Chains 0 to 23 shift on the core clock and chain 24 on the AXI4-Lite clock.
# The chip's test access takes 2,000 ps in shift. In func the pins are idle and
# get the west ports' figure.
if {$mode eq "shift"} {
  set scan_delay 2000
} else {
  set scan_delay 470
}
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$axi_outside -max $scan_delay [get_ports {scan_in[24]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$axi_outside -max $scan_delay [get_ports {scan_out[24]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[24]}]

# Asynchronous resets
if {$mode eq "func"} {
  # Bound the reset pins to one core period up to their synchronizers' first stage, since they are asynchronous
  set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n axi_rst_n}]
  # Check no hold on the reset pins, since they are asynchronous and each enters a synchronizer
  set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
}
