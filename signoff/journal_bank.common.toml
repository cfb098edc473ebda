# PORT BUDGETS
# Bank pins run flop to flop across the boundary: 65% of the period is left to the top, 35% to the bank.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.764]
output_ns = [0.0, 0.764]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The bench holds the whole top, whose commit log is this macro.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/journal_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/journal_bank.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"
