# Shared by the configurations of both speed grades. What follows the grade (modes, and the pin
# budgets, which the project derives as shares of the period) stands in each configuration.

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The bench holds the whole top, whose commit log is this macro.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# The top's bench reaches the bank only through the top, which never shows what the bank's ports do
# in reset, after a held write beat meets an idle cycle, or between events. A bench of the bank alone
# checks these on its own ports, in both runs. Sign-off counts it for coverage and mutants, except
# at a release, where the top's bench alone counts.
[[extra_bench]]
top = "bank_ports_tb"
files = ["tests/cases/bank_ports_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=reset +seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"
