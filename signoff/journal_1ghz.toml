# 1 GHz speed grade of the same layout
include = ["signoff/journal_1ghz.limits.toml", "signoff/journal.common.toml"]
design = "designs/journal_1ghz.json"
patience = 3

[files]
synth = "build/journal/synth/journal.v"
def = "build/journal/6_final.def"
gds = "build/journal/6_final.gds"

[[macro]]
name = "journal_bank"
lef = "build/journal_bank/views/journal_bank.lef"
gds = "build/journal_bank/6_final.gds"
lib = { slow = "build/journal_bank/views/journal_bank_slow.lib", fast = "build/journal_bank/views/journal_bank_fast.lib", typical = "build/journal_bank/views/journal_bank_typical.lib" }
report = "build/signoff/journal_bank_1ghz/report.json"

# PORT BUDGETS
# The specification gives no budget for scan or for the functional ports in scan shift, so these
# are the project's: the scan ports take 40% of the core period in func, as the constraints derive
# them, and in shift every port keeps at least that.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MODES
# The constraints time the grade that GRADE names, and stop without it.
[[mode]]
name = "func"
sdc = ["constraints/journal.sdc"]
vars = { GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/journal.sdc"]
vars = { GRADE = "1ghz" }

# POWER GOAL (release 3.0)
# Sign-off's power on the workload run, at least 20% below release 2.1's 175.42 mW (run R27),
# written before any change of the design and not moved since.
[[goal]]
figure = "power_mw"
max = 140.33
