include = ["signoff/journal.limits.toml", "signoff/journal.common.toml"]
design = "build/rehearsal/revision/design.json"
patience = 3

[files]
synth = "build/rehearsal/revision/synth_journal/journal.v"
def = "build/rehearsal/revision/journal/6_eco.def"
gds = "build/rehearsal/revision/journal/6_eco.gds"

# Only connections change: the cells, fill and pins of the base stay where they are.
[frozen]
start = "build/journal/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[macro]]
name = "journal_bank"
lef = "build/journal_bank/views/journal_bank.lef"
gds = "build/journal_bank/6_final.gds"
lib = { slow = "build/journal_bank/views/journal_bank_slow.lib", fast = "build/journal_bank/views/journal_bank_fast.lib", typical = "build/journal_bank/views/journal_bank_typical.lib" }
# Sign-off finds two runs of journal_bank under build/signoff, one a grade, so the grade's run is named.
report = "build/signoff/journal_bank/report.json"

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
