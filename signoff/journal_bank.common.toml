# Shared by the configurations of both speed grades. What follows the grade (modes, and the pin
# budgets, which the project derives as shares of the period) stands in each configuration.

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The bench holds the whole top, whose commit log is this macro.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"
