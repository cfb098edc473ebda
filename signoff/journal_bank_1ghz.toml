# 1 GHz speed grade of the same layout
include = ["signoff/journal_bank_1ghz.limits.toml", "signoff/journal_bank.common.toml"]
design = "designs/journal_bank_1ghz.json"

[files]
synth = "build/journal_bank/synth/journal_bank.v"
def = "build/journal_bank/6_final.def"
gds = "build/journal_bank/6_final.gds"

# PORT BUDGETS
# Bank pins run flop to flop across the boundary: 65% of the core period is left to the top, 35%
# to the bank (78% and 22% on the control outputs), and scan ports take 40%, as the constraints
# derive them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The bank's control outputs leave the top 78% of the core period, as the constraints derive it.
[[timing.port]]
name = "cr_valid"
modes = ["func"]
output_ns = [0.0, 0.78]

[[timing.port]]
name = "cr_slot*"
modes = ["func"]
output_ns = [0.0, 0.78]

[[timing.port]]
name = "rd_ready*"
modes = ["func"]
output_ns = [0.0, 0.78]

[[timing.port]]
name = "rt_valid"
modes = ["func"]
output_ns = [0.0, 0.78]

[[timing.port]]
name = "rt_stream"
modes = ["func"]
output_ns = [0.0, 0.78]

[[timing.port]]
name = "rt_last"
modes = ["func"]
output_ns = [0.0, 0.78]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MODES
# The constraints time the grade that GRADE names, and stop without it.
[[mode]]
name = "func"
sdc = ["constraints/journal_bank.sdc"]
vars = { GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/journal_bank.sdc"]
vars = { GRADE = "1ghz" }

# POWER GOAL (release 3.0)
# Sign-off's power on the workload run, at least 20% below release 2.1's 34.89 mW (run R27),
# written before any change of the design and not moved since.
[[goal]]
figure = "power_mw"
max = 27.91
