include = ["signoff/journal_bank.limits.toml", "signoff/journal_bank.common.toml"]
design = "designs/journal_bank.json"

[files]
synth = "build/journal_bank/synth/journal_bank.v"
def = "build/journal_bank/6_final.def"
gds = "build/journal_bank/6_final.gds"
