design = "design.json"
# the deck and the extraction of a 3.5 mm die run past the default time-outs
patience = 3

[vars]
pads = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io"

# pad views beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$pads/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$pads/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$pads/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/bagley_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bagley_shift.sdc"]

# memories and pads
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "sg13g2_IOPadIn"
lef = "$pads/lef/sg13g2_io.lef"
gds = "$pads/gds/sg13g2_io.gds"
netlist = "$pads/cdl/sg13g2_io.cdl"
model = ["models/sg13g2_IOPadIn.v"]
lib = { slow = "$pads/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$pads/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$pads/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadOut30mA"
lef = "$pads/lef/sg13g2_io.lef"
gds = "$pads/gds/sg13g2_io.gds"
netlist = "$pads/cdl/sg13g2_io.cdl"
model = ["models/sg13g2_IOPadOut30mA.v"]
lib = { slow = "$pads/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$pads/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$pads/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadTriOut30mA"
lef = "$pads/lef/sg13g2_io.lef"
gds = "$pads/gds/sg13g2_io.gds"
netlist = "$pads/cdl/sg13g2_io.cdl"
model = ["models/sg13g2_IOPadTriOut30mA.v"]
lib = { slow = "$pads/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$pads/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$pads/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$pads/lef/sg13g2_io.lef"
gds = "$pads/gds/sg13g2_io.gds"
netlist = "$pads/cdl/sg13g2_io.cdl"
model = ["models/sg13g2_IOPadVdd.v"]
lib = { slow = "$pads/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$pads/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$pads/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$pads/lef/sg13g2_io.lef"
gds = "$pads/gds/sg13g2_io.gds"
netlist = "$pads/cdl/sg13g2_io.cdl"
model = ["models/sg13g2_IOPadVss.v"]
lib = { slow = "$pads/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$pads/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$pads/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$pads/lef/sg13g2_io.lef"
gds = "$pads/gds/sg13g2_io.gds"
netlist = "$pads/cdl/sg13g2_io.cdl"
model = ["models/sg13g2_IOPadIOVdd.v"]
lib = { slow = "$pads/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$pads/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$pads/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$pads/lef/sg13g2_io.lef"
gds = "$pads/gds/sg13g2_io.gds"
netlist = "$pads/cdl/sg13g2_io.cdl"
model = ["models/sg13g2_IOPadIOVss.v"]
lib = { slow = "$pads/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$pads/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$pads/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

# the ring-wrap case, and a drain whose pops meet record writes in a burst, beside the twelve
# runs of the bench's own list, which the design check holds to twelve
[[extra_bench]]
top = "bagley_tb"
files = ["tb/bagley_memory.v", "tb/bagley_score_host.v", "tb/bagley_spi_host.v", "tb/bagley_tb.v"]
timescale = "1ns/1ps"
plusargs = ["+case=ring_wrap +record_sample=4", "+case=record_pops +record_sample=2000"]

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_CK_OUT/pad", "u_pad_CMD_*/pad", "u_pad_MISO/pad", "u_pad_IRQ/pad", "u_pad_SCAN_OUT_*/pad"]
reason = "the board's 10 pF (9.5 pF on MISO) exceeds every output pad's Liberty limit (2.63 pF for the 30 mA pad at the slow corner) and lies within its delay tables"

# supply feeds 10 um inside the VDD and VSS pads, on the strap or feed bar that enters each nearest
# its middle, as the grid script prints them (make check-sources compares the two)
[power]
sources.VDD = [["TopMetal2", 2816.0, 3228.0], ["TopMetal2", 884.0, 3228.0], ["TopMetal2", 3228.0, 1992.88], ["TopMetal2", 723.0, 310.0], ["TopMetal2", 2655.0, 310.0], ["TopMetal2", 310.0, 1992.88]]
sources.VSS = [["TopMetal1", 2652.88, 3228.0], ["TopMetal1", 732.88, 3228.0], ["TopMetal2", 3228.0, 1534.655], ["TopMetal1", 892.88, 310.0], ["TopMetal1", 2812.88, 310.0], ["TopMetal2", 310.0, 1534.655]]

# resets
[[crossing]]
scheme = "other"
from = ["RST_N"]
to = ["u_core.u_spi_slave.*"]
reason = "SCLK runs only inside a transaction, so the SPI registers take RST_N directly. The host releases RST_N while CS_N is high, and CS_N holds the framing in reset until it falls"

[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func"]
reason = "asserted asynchronously and released through two-flop synchronizers in clk, rck and sck"

[[crossing]]
scheme = "reset"
from = ["u_core.u_score_writer.score_domain_reset"]
reason = "SCORE_RESET asserts the sck reset from a flop, and the reset is released through the sck reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_sck_reset.second"]
reason = "the released sck reset is watched in clk through a two-flop synchronizer, so that the score FIFO restarts empty on both sides"

# fifo pointers and spi requests
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mem_port.read_pointer_gray", "u_core.u_mem_port.u_capture.write_pointer_gray", "u_core.u_score_port.fifo_write_gray"]
reason = "Gray-coded FIFO pointers, in which one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle"]
reason = "SPI request toggles, one edge per request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mem_port.u_capture.g_entry[*].entry_data", "u_core.u_score_port.entry*"]
reason = "FIFO words, written before the Gray write pointer that shows them and read only once that pointer has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.write_address", "u_core.u_spi_slave.write_data", "u_core.u_spi_slave.read_address"]
reason = "SPI request registers, loaded before their toggle and held until the next request"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.spi_read_data"]
to = ["u_core.u_spi_slave.miso"]
reason = "read data is loaded in clk a few cycles after the read toggle and held through the eight dummy SCLK periods before the first MISO bit is launched"

# scan
[[inserted]]
hold = { SCAN_EN = 0 }
ports = ["SCAN_IN*", "SCAN_OUT*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, and SCAN_OUT is tied low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock domain to another, because the trees behind the test clock muxes arrive earlier than the clk tree"
