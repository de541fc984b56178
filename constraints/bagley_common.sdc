set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
# the kit's tri-state pads are characterized to 10 pF including their own pin
set_load 9.5 [get_ports MISO]

# RST_N is asynchronous. It is released through two-flop synchronizers in clk, rck and sck, and
# the SPI logic leaves reset only when CS_N falls, so only its delay to the pins is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]
