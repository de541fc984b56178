# Bagley-ASR chip level: the specification's limits.
# Full chip in IHP SG13G2: flat core, 12 SRAM macros, 72-pad ring.

kind = "block"
kit = "ihp-sg13g2"

# planned size 33,000 cells; ceiling twice that
cells = 66000

# slow 1.08 V 125 C, typical, fast; pad Liberty is added by the project as extra_lib
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10

# clocks in functional mode
[[timing.clock]]
name = ["clk", "CLK_IN"]
modes = ["func"]
period_ns = 10

[[timing.clock]]
name = ["ck_out", "CK_OUT"]
modes = ["func"]
period_ns = 10

[[timing.clock]]
name = ["rck", "RCK"]
modes = ["func"]
period_ns = 10

[[timing.clock]]
name = ["sck", "SCK"]
modes = ["func"]
period_ns = 20

[[timing.clock]]
name = ["sclk", "SCLK"]
modes = ["func"]
period_ns = 40

# scan shift at 20 MHz on CLK_IN
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# memory port: CMD to the forwarded CK_OUT, DQ from RCK
[[timing.port]]
name = ["CMD*"]
modes = ["func"]
output_ns = [-1.0, 2.5]
load_ff = 10000

[[timing.port]]
name = ["DQ*"]
modes = ["func"]
input_ns = [1.0, 4.5]

# score port from SCK
[[timing.port]]
name = ["SD*"]
modes = ["func"]
input_ns = [2.0, 9.0]

# SPI: MISO valid 12 ns after SCLK falls, captured on the next rise at 25 MHz. The board may load
# MISO with 9.5 pF at most, since the kit's tri-state pads are characterized to 10 pF including
# their own pin.
[[timing.port]]
name = ["MISO"]
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 9500

# SPI inputs change 0 to 10 ns after SCLK falls (constrained against the falling edge)
[[timing.port]]
name = ["MOSI", "CS_N"]
modes = ["func"]
input_ns = [0.0, 10.0]

# IRQ is a level that settles within one clk period
[[timing.port]]
name = ["IRQ"]
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 10000

# remaining functional ports: inputs half a clk period, outputs settle within the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 0.0]
load_ff = 10000

# scan shift: tester applies inputs 10 ns after the edge, strobes outputs 10 ns before the next
[[timing.port]]
name = ["MISO"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 9500

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

# sustained all-hit workload: arcs issued per thousand cycles (FIGURE hit_arcs_per_kcycle)
[[goal]]
figure = "bench_hit_arcs_per_kcycle"
min = 990

# outline frozen with the RTL: the 3,538.08 um square die whose core holds the design at 52 %
# utilization
[[goal]]
figure = "die_area_um2"
min = 12400000
max = 12520000

# workload power at the typical corner, from the bench's workload run, at most 30.0 mW from
# release 1.1 (39.14 mW in release 1.0)
[power]
workload = "case=workload,dq_gaps=25,rck_phase=5"

[[goal]]
figure = "power_mw"
max = 30.0
