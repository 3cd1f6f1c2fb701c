# Scheduler constraints

# Pick the mode, func unless the caller names another
set mode func
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}

# Clock
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% each way, since their Liberty is a typical view only
set sram_cells [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Test inputs by mode
if {$mode eq "shift"} {
  # Shift the chains: scan_en is high for the whole mode
  set_case_analysis 1 [get_ports scan_en]
  # Hold the reset inactive, as the tester does while the chains shift
  set_case_analysis 1 [get_ports rst_n]
} else {
  # Run the function: scan_en is low for the whole mode
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West ports
# These are the slice's west pins, so they carry the slice's 470 ps plus 30 ps
# for the slice's port buffer and the few microns of wire from its edge.
set west_inputs [get_ports {rd_valid rd_addr rd_queue free_valid free_addr wdone_ready}]
set west_outputs [get_ports {rd_ready free_ready wdone_valid wdone_addr wdone_lane wdone_queue wdone_seq}]
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 500 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Ports to the lanes and the slice's column
# Registers stand at both ends, so the period is shared three ways. The scheduler
# keeps 412 ps (35%) from its register to the pin or from the pin to its
# register, the far end keeps as much, and the slice's wire between them gets
# at least the remaining 352 ps. The longest such wire, from a corner lane
# across the column to the scheduler, is about 500 um, which costs about
# 200 ps at SS when repeated on M6 and M7. Earliest arrivals are taken as 0,
# so each level repairs hold at its own pins.
set inner_inputs [get_ports {
  rst_n cfg_enable notice_valid notice_slot notice_queue notice_seq
  return_release cmd_credit
}]
set inner_outputs [get_ports {
  notice_credit drain_grant_valid drain_grant_slot drain_grant_pc
  read_grant_valid read_grant_queue cmd_valid cmd_write cmd_addr cmd_tag
  event_write_done event_read_command event_free_empty
}]
set_input_delay {*}$outside -max 764 $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max 764 $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# Scan ports
# These come down the slice's column from its north pins. In shift the chip's
# test access takes 2,000 ps before the slice's pins and the slice's wire gets
# 500 ps. In func they are given the inner ports' budget.
if {$mode eq "shift"} {
  set scan_delay 2500
} else {
  set scan_delay 764
}
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
