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
