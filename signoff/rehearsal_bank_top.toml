include = ["signoff/journal.limits.toml", "signoff/journal.common.toml"]
design = "build/rehearsal/bank/design.json"
patience = 3

[files]
synth = "build/rehearsal/bank/synth_journal/journal.v"
def = "build/journal/6_final.def"
gds = "build/rehearsal/bank/journal/6_eco.gds"

[frozen]
start = "build/journal/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[macro]]
name = "journal_bank"
lef = "build/rehearsal/bank/journal_bank/views/journal_bank.lef"
gds = "build/rehearsal/bank/journal_bank/6_eco.gds"
lib = { slow = "build/rehearsal/bank/journal_bank/views/journal_bank_slow.lib", fast = "build/rehearsal/bank/journal_bank/views/journal_bank_fast.lib", typical = "build/rehearsal/bank/journal_bank/views/journal_bank_typical.lib" }
report = "build/signoff/rehearsal_bank/report.json"
