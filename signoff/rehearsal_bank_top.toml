include = ["signoff/journal.limits.toml", "signoff/journal.common.toml"]
design = "build/rehearsal/bank/design.json"
patience = 3

[files]
synth = "build/rehearsal/bank/synth_journal/journal.v"
def = "build/journal/6_final.def"
gds = "build/rehearsal/bank/journal/6_eco.gds"

# No frozen check: a bank ECO leaves the top's DEF as it is, so the top's frozen check would
# compare the layout with itself, which sign-off refuses. The ECO stage's base check shows the top
# DEF equal to its released digest, and the bank configuration's frozen check judges the change.

[[macro]]
name = "journal_bank"
lef = "build/rehearsal/bank/journal_bank/views/journal_bank.lef"
gds = "build/rehearsal/bank/journal_bank/6_eco.gds"
lib = { slow = "build/rehearsal/bank/journal_bank/views/journal_bank_slow.lib", fast = "build/rehearsal/bank/journal_bank/views/journal_bank_fast.lib", typical = "build/rehearsal/bank/journal_bank/views/journal_bank_typical.lib" }
report = "build/signoff/rehearsal_bank/report.json"

# PORT BUDGETS
# The specification gives no budget for scan or for the functional ports in scan shift, so these
# are the project's: the scan ports take 40% of the core period in func, as the constraints derive
# them, and in shift every port keeps at least that.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MODES
# The constraints time the grade that GRADE names, and stop without it.
[[mode]]
name = "func"
sdc = ["constraints/journal.sdc"]
vars = { GRADE = "850mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/journal.sdc"]
vars = { GRADE = "850mhz" }
