# Lane constraints that break the flow checks

create_clock -name clk -period 1176 [get_ports clk]

# Name a port that the lane does not have
set_input_delay 500 -clock clk [get_ports in_packet]

# Leave every output without a delay, so they go untimed
