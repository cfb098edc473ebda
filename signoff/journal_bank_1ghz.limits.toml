kind = "block"
kit = "asap7"
cells = 48000                   # twice the planned 24,000 cells of a bank

[limits]
ir_drop_pct = 0.3               # bank share of the 2.5% budget at 1 GHz, the top takes 2.2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.71

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000               # 1 GHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"         # bank outline fixed at RTL freeze: 124.902 x 99.36 um, 54% at start
max = 12411
