include = ["signoff/bagley.limits.toml", "signoff/bagley_common.toml"]

[files]
synth = "build/flow/synth/bagley_chip.v"
def = "build/flow/final/bagley_chip.def"
gds = "build/flow/final/bagley_chip.gds"

# Release 1.1's scan outputs follow the chains in func. In release 1.2 an AND with TEST_MODE holds
# them at 0 there, so this entry stands here and not in the shared part.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["SCAN_OUT"]
modes = ["func"]
reason = "a chain ends on a register of its last clock domain, and the tester reads SCAN_OUT only in shift, where every register is on clk"
