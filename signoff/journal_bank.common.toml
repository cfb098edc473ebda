# Shared by the configurations of both speed grades. What follows the grade (modes, and the pin
# budgets, which the project derives as shares of the period) stands in each configuration.

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The top's bench tests all four banks in the top's sign-off. It cannot run here as an extra
# bench, which must hold the bank itself as its design.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"
