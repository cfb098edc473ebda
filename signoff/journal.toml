include = ["signoff/journal.limits.toml", "signoff/journal.common.toml"]
design = "design.json"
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
