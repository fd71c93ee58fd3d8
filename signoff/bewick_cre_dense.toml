# Bewick-CRE power and IR drop on a dense stream
#
# The locked limits fix the power check's workload, so this file leaves them out and restates
# what the power and ir checks read from them. Only `power` and `ir` are meant to run on it
# (`make dense-power`), and its figures go in the run record, not in the sign-off.
include = "signoff/bewick_cre_common.toml"
kind = "block"
kit = "asap7"

# the release's layout, or another build's with -D flow=...
[vars]
flow = "build/flow"
final = "6_eco"

[limits]
ir_drop_pct = 3

# The dense case (tests/cases/dense) sends one snapshot and then 24 full 32x32 luma candidates
# back to back with rate_ready high. Activity is counted from the second rate taken to the
# third-last, 20 periods of 231 cycles in which every period holds one scan and one candidate's
# level beats. The times come from the RTL run at 833 ps, printed by `make dense-window`, and
# must be taken again after a change of the RTL's schedule.
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
workload = "+test=dense"
from_ns = 2285.335
to_ns = 6133.795

# functional clocks at the 1.2 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
