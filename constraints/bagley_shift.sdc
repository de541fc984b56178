create_clock -name clk -period 50.0 [get_ports CLK_IN]

# CK_OUT follows clk in shift too
create_generated_clock -name ck_out -source [get_ports CLK_IN] -master_clock clk -divide_by 1 -invert [get_ports CK_OUT]

# scan shift: the test clock muxes put every flop on clk, and the chains are enabled
set_case_analysis 1 [get_ports TEST_MODE]
set_case_analysis 1 [get_ports SCAN_EN]

source [file join [file dirname [info script]] bagley_common.sdc]

# The tester holds RST_N high, CS_N low and the functional inputs still while the chains shift,
# so only the scan inputs carry data in this mode.
set_case_analysis 1 [get_ports RST_N]
set_case_analysis 0 [get_ports CS_N]
set_case_analysis 0 [get_ports {RCK SCK SCLK MOSI DQ[*] DQ_VALID SD[*] SD_VALID SD_START}]

# tester
set tester_inputs [get_ports {TEST_MODE SCAN_EN SCAN_IN[*]}]
set tester_outputs [get_ports {SCAN_OUT[*] MISO IRQ CMD[*]}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
