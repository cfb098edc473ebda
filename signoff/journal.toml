include = "signoff/journal.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/journal/synth/journal.v"
def = "build/journal/6_final.def"
gds = "build/journal/6_final.gds"

# PORT BUDGETS
# The specification gives no budget for scan or for the functional ports in scan shift, so these are the project's.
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

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "journal_bank"
lef = "build/journal_bank/views/journal_bank.lef"
gds = "build/journal_bank/6_final.gds"
lib = { slow = "build/journal_bank/views/journal_bank_slow.lib", fast = "build/journal_bank/views/journal_bank_fast.lib", typical = "build/journal_bank/views/journal_bank_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/journal.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/journal.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset input passes a two-stage reset synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level", "u_bridge.ack_level", "u_bridge.core_irq", "u_core_reset.*"]
reason = "level handshake of the register bridge and the core reset copy, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.rdata_hold"]
reason = "held request and read data, stable while the synchronized request or acknowledge level that qualifies them moves"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"
