create_clock -name clk -period 10.0 [get_ports CLK_IN]
create_clock -name rck -period 10.0 [get_ports RCK]
create_clock -name sck -period 20.0 [get_ports SCK]
create_clock -name sclk -period 40.0 [get_ports SCLK]

# CK_OUT is clk inverted, so it rises in the middle of the CMD window
create_generated_clock -name ck_out -source [get_ports CLK_IN] -master_clock clk -divide_by 1 -invert [get_ports CK_OUT]

# functional mode: the test clock muxes pass RCK, SCK and SCLK, and scan is off
set_case_analysis 0 [get_ports TEST_MODE]
set_case_analysis 0 [get_ports SCAN_EN]

source [file join [file dirname [info script]] bagley_common.sdc]

# memory port
set_output_delay -clock ck_out -max 2.5 [get_ports {CMD[*]}]
set_output_delay -clock ck_out -min -1.0 [get_ports {CMD[*]}]
set_input_delay -clock rck -max 4.5 [get_ports {DQ[*] DQ_VALID}]
set_input_delay -clock rck -min 1.0 [get_ports {DQ[*] DQ_VALID}]

# score port
set_input_delay -clock sck -max 9.0 [get_ports {SD[*] SD_VALID SD_START}]
set_input_delay -clock sck -min 2.0 [get_ports {SD[*] SD_VALID SD_START}]

# spi
set_input_delay -clock sclk -clock_fall -max 10.0 [get_ports {MOSI CS_N}]
set_input_delay -clock sclk -clock_fall -min 0.0 [get_ports {MOSI CS_N}]
set_output_delay -clock sclk -max 8.0 [get_ports MISO]
set_output_delay -clock sclk -min 0.0 [get_ports MISO]

# CS_N enables the MISO pad directly. The host samples MISO first on the 17th rising SCLK edge
# after CS_N falls, and not at all once it rises, so the enable has 16 periods. The testbench's
# SPI host asserts this spacing at every MISO sample.
set_multicycle_path -setup 16 -from [get_ports CS_N] -to [get_ports MISO]
set_multicycle_path -hold 15 -from [get_ports CS_N] -to [get_ports MISO]

# host and test pins
set_output_delay -clock clk 0.0 [get_ports IRQ]
set_input_delay -clock clk -max 5.0 [get_ports {TEST_MODE SCAN_EN SCAN_IN[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {TEST_MODE SCAN_EN SCAN_IN[*]}]
set_output_delay -clock clk 0.0 [get_ports {SCAN_OUT[*]}]

# The fill FIFO words are held until their Gray write pointer has passed two clk flops, and the
# read pointer goes back the same way. The bound keeps pointer bits within one period of each other.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks rck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rck] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rck]

# The score FIFO crosses like the fill FIFO, and SCORE_RESET enters the sck reset synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sck] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sck]

# SPI requests are held in sclk flops until their toggle has passed a clk synchronizer, and read
# data is held in clk for the eight dummy clocks before MISO shifts it out.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sclk]
