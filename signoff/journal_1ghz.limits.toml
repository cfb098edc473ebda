kind = "block"
kit = "asap7"
cells = 34000                   # twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.2               # top share of the 2.5% budget at 1 GHz, the bank takes 0.3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.71
macro_mw.fakeram_256x64 = 2.95

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000               # 1 GHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "dr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rs_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_ingress_rate_pct"
min = 99.5

[[goal]]
figure = "bench_drain_rate_pct"
min = 99.5

[[goal]]
figure = "die_area_um2"         # outline fixed at RTL freeze: 345.6 x 216 um, 1.6 to 1
max = 74650
