# Ring engine partition, 1.25 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 19200                  # ceiling: twice the 9,578 cells at first synthesis

[limits]
ir_drop_pct = 1.25             # this level's share of the 3% per rail

[power]
macro_mw.fakeregfile_128x64 = 2.78             # per instance, for IR analysis: 2.5 mW at 1.125 GHz, scaled to 1.25 GHz and rounded up

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
