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

# The change shows only on the bank's read-ready ports around a reset, which the top's bench
# cannot see: a bench of the bank alone checks them (it fails on the base RTL).
[[extra_bench]]
top = "eco_bank_ready_tb"
files = ["tests/cases/eco_bank_ready_tb.sv"]
plusargs = ["+test=ready"]
