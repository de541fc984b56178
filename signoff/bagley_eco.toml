include = ["signoff/bagley.limits.toml", "signoff/bagley_common.toml"]
name = "bagley-eco"

# release 1.1's synthesis, since the change leaves the RTL as it is
[files]
synth = "build/flow/synth/bagley_chip.v"
def = "build/eco/final/bagley_chip.def"
gds = "build/eco/final/bagley_chip.gds"

[frozen]
start = "build/flow/final/bagley_chip.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["_001132_", "eco_test_mode", "net4226", "eco_scan_out_0", "net4240", "eco_scan_out_1", "net4253", "eco_scan_out_2", "net19402", "eco_scan_out_3"]
reason = "The nets that the change reconnects are routed anew: TEST_MODE's pad net (_001132_) gains the buffer's input, the buffer's net eco_test_mode feeds the four ANDs, each chain end (net4226, net4240, net4253, net19402) now ends at its AND, and each AND drives its pad input and the pad's diode on eco_scan_out_0 to 3. The filler under the five new cells is not counted by placement, which passes as it stands."

# the change's own targets: five cells, ten nets, and the workload power without the scan output
# pads' 1.39 mW (25.71 mW in release 1.1) plus what the new cells draw
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 10

[[goal]]
figure = "power_mw"
max = 24.5
