include = ["signoff/journal_bank.limits.toml", "signoff/journal_bank.common.toml"]
design = "build/rehearsal/bank/designs/journal_bank.json"

[files]
synth = "build/rehearsal/bank/synth_journal_bank/journal_bank.v"
def = "build/rehearsal/bank/journal_bank/6_eco.def"
gds = "build/rehearsal/bank/journal_bank/6_eco.gds"

# Only connections change: the cells, fill and pins of the base stay where they are.
[frozen]
start = "build/journal_bank/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# PORT BUDGETS
# Bank pins run flop to flop across the boundary: 65% of the core period is left to the top, 35%
# to the bank (78% and 22% on the control outputs), and scan ports take 40%, as the constraints
# derive them.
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

# The bank's control outputs leave the top 78% of the core period, as the constraints derive it.
[[timing.port]]
name = "cr_valid"
modes = ["func"]
output_ns = [0.0, 0.917]

[[timing.port]]
name = "cr_slot*"
modes = ["func"]
output_ns = [0.0, 0.917]

[[timing.port]]
name = "rd_ready*"
modes = ["func"]
output_ns = [0.0, 0.917]

[[timing.port]]
name = "rt_valid"
modes = ["func"]
output_ns = [0.0, 0.917]

[[timing.port]]
name = "rt_stream"
modes = ["func"]
output_ns = [0.0, 0.917]

[[timing.port]]
name = "rt_last"
modes = ["func"]
output_ns = [0.0, 0.917]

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
vars = { GRADE = "850mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/journal_bank.sdc"]
vars = { GRADE = "850mhz" }
