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

# POWER
# The rails are fed at the chip's bump sites on M9: a 43.2 um array of 16 um pads, 8 columns by 5
# rows from (21.6, 21.6) um, VDD where column + row is even, with feed points on every strap of the
# pad's net under it, at the pad's centre and 2 and 6 um either side.
[power]
sources.VDD = [["M9", 16.528, 15.600], ["M9", 16.528, 19.600], ["M9", 16.528, 23.600], ["M9", 16.528, 27.600], ["M9", 24.720, 15.600], ["M9", 24.720, 19.600], ["M9", 24.720, 23.600], ["M9", 24.720, 27.600], ["M9", 16.528, 102.000], ["M9", 16.528, 106.000], ["M9", 16.528, 110.000], ["M9", 16.528, 114.000], ["M9", 24.720, 102.000], ["M9", 24.720, 106.000], ["M9", 24.720, 110.000], ["M9", 24.720, 114.000], ["M9", 16.528, 188.400], ["M9", 16.528, 192.400], ["M9", 16.528, 196.400], ["M9", 16.528, 200.400], ["M9", 24.720, 188.400], ["M9", 24.720, 192.400], ["M9", 24.720, 196.400], ["M9", 24.720, 200.400], ["M9", 57.488, 58.800], ["M9", 57.488, 62.800], ["M9", 57.488, 66.800], ["M9", 57.488, 70.800], ["M9", 65.680, 58.800], ["M9", 65.680, 62.800], ["M9", 65.680, 66.800], ["M9", 65.680, 70.800], ["M9", 57.488, 145.200], ["M9", 57.488, 149.200], ["M9", 57.488, 153.200], ["M9", 57.488, 157.200], ["M9", 65.680, 145.200], ["M9", 65.680, 149.200], ["M9", 65.680, 153.200], ["M9", 65.680, 157.200], ["M9", 106.640, 15.600], ["M9", 106.640, 19.600], ["M9", 106.640, 23.600], ["M9", 106.640, 27.600], ["M9", 114.832, 15.600], ["M9", 114.832, 19.600], ["M9", 114.832, 23.600], ["M9", 114.832, 27.600], ["M9", 106.640, 102.000], ["M9", 106.640, 106.000], ["M9", 106.640, 110.000], ["M9", 106.640, 114.000], ["M9", 114.832, 102.000], ["M9", 114.832, 106.000], ["M9", 114.832, 110.000], ["M9", 114.832, 114.000], ["M9", 106.640, 188.400], ["M9", 106.640, 192.400], ["M9", 106.640, 196.400], ["M9", 106.640, 200.400], ["M9", 114.832, 188.400], ["M9", 114.832, 192.400], ["M9", 114.832, 196.400], ["M9", 114.832, 200.400], ["M9", 145.552, 58.800], ["M9", 145.552, 62.800], ["M9", 145.552, 66.800], ["M9", 145.552, 70.800], ["M9", 147.600, 58.800], ["M9", 147.600, 62.800], ["M9", 147.600, 66.800], ["M9", 147.600, 70.800], ["M9", 153.744, 58.800], ["M9", 153.744, 62.800], ["M9", 153.744, 66.800], ["M9", 153.744, 70.800], ["M9", 155.792, 58.800], ["M9", 155.792, 62.800], ["M9", 155.792, 66.800], ["M9", 155.792, 70.800], ["M9", 145.552, 145.200], ["M9", 145.552, 149.200], ["M9", 145.552, 153.200], ["M9", 145.552, 157.200], ["M9", 147.600, 145.200], ["M9", 147.600, 149.200], ["M9", 147.600, 153.200], ["M9", 147.600, 157.200], ["M9", 153.744, 145.200], ["M9", 153.744, 149.200], ["M9", 153.744, 153.200], ["M9", 153.744, 157.200], ["M9", 155.792, 145.200], ["M9", 155.792, 149.200], ["M9", 155.792, 153.200], ["M9", 155.792, 157.200], ["M9", 186.512, 15.600], ["M9", 186.512, 19.600], ["M9", 186.512, 23.600], ["M9", 186.512, 27.600], ["M9", 188.560, 15.600], ["M9", 188.560, 19.600], ["M9", 188.560, 23.600], ["M9", 188.560, 27.600], ["M9", 194.704, 15.600], ["M9", 194.704, 19.600], ["M9", 194.704, 23.600], ["M9", 194.704, 27.600], ["M9", 196.752, 15.600], ["M9", 196.752, 19.600], ["M9", 196.752, 23.600], ["M9", 196.752, 27.600], ["M9", 186.512, 102.000], ["M9", 186.512, 106.000], ["M9", 186.512, 110.000], ["M9", 186.512, 114.000], ["M9", 188.560, 102.000], ["M9", 188.560, 106.000], ["M9", 188.560, 110.000], ["M9", 188.560, 114.000], ["M9", 194.704, 102.000], ["M9", 194.704, 106.000], ["M9", 194.704, 110.000], ["M9", 194.704, 114.000], ["M9", 196.752, 102.000], ["M9", 196.752, 106.000], ["M9", 196.752, 110.000], ["M9", 196.752, 114.000], ["M9", 186.512, 188.400], ["M9", 186.512, 192.400], ["M9", 186.512, 196.400], ["M9", 186.512, 200.400], ["M9", 188.560, 188.400], ["M9", 188.560, 192.400], ["M9", 188.560, 196.400], ["M9", 188.560, 200.400], ["M9", 194.704, 188.400], ["M9", 194.704, 192.400], ["M9", 194.704, 196.400], ["M9", 194.704, 200.400], ["M9", 196.752, 188.400], ["M9", 196.752, 192.400], ["M9", 196.752, 196.400], ["M9", 196.752, 200.400], ["M9", 237.712, 58.800], ["M9", 237.712, 62.800], ["M9", 237.712, 66.800], ["M9", 237.712, 70.800], ["M9", 237.712, 145.200], ["M9", 237.712, 149.200], ["M9", 237.712, 153.200], ["M9", 237.712, 157.200], ["M9", 278.672, 15.600], ["M9", 278.672, 19.600], ["M9", 278.672, 23.600], ["M9", 278.672, 27.600], ["M9", 286.864, 15.600], ["M9", 286.864, 19.600], ["M9", 286.864, 23.600], ["M9", 286.864, 27.600], ["M9", 278.672, 102.000], ["M9", 278.672, 106.000], ["M9", 278.672, 110.000], ["M9", 278.672, 114.000], ["M9", 286.864, 102.000], ["M9", 286.864, 106.000], ["M9", 286.864, 110.000], ["M9", 286.864, 114.000], ["M9", 278.672, 188.400], ["M9", 278.672, 192.400], ["M9", 278.672, 196.400], ["M9", 278.672, 200.400], ["M9", 286.864, 188.400], ["M9", 286.864, 192.400], ["M9", 286.864, 196.400], ["M9", 286.864, 200.400], ["M9", 319.632, 58.800], ["M9", 319.632, 62.800], ["M9", 319.632, 66.800], ["M9", 319.632, 70.800], ["M9", 327.824, 58.800], ["M9", 327.824, 62.800], ["M9", 327.824, 66.800], ["M9", 327.824, 70.800], ["M9", 319.632, 145.200], ["M9", 319.632, 149.200], ["M9", 319.632, 153.200], ["M9", 319.632, 157.200], ["M9", 327.824, 145.200], ["M9", 327.824, 149.200], ["M9", 327.824, 153.200], ["M9", 327.824, 157.200]]
sources.VSS = [["M9", 20.624, 58.800], ["M9", 20.624, 62.800], ["M9", 20.624, 66.800], ["M9", 20.624, 70.800], ["M9", 28.816, 58.800], ["M9", 28.816, 62.800], ["M9", 28.816, 66.800], ["M9", 28.816, 70.800], ["M9", 20.624, 145.200], ["M9", 20.624, 149.200], ["M9", 20.624, 153.200], ["M9", 20.624, 157.200], ["M9", 28.816, 145.200], ["M9", 28.816, 149.200], ["M9", 28.816, 153.200], ["M9", 28.816, 157.200], ["M9", 61.584, 15.600], ["M9", 61.584, 19.600], ["M9", 61.584, 23.600], ["M9", 61.584, 27.600], ["M9", 69.776, 15.600], ["M9", 69.776, 19.600], ["M9", 69.776, 23.600], ["M9", 69.776, 27.600], ["M9", 61.584, 102.000], ["M9", 61.584, 106.000], ["M9", 61.584, 110.000], ["M9", 61.584, 114.000], ["M9", 69.776, 102.000], ["M9", 69.776, 106.000], ["M9", 69.776, 110.000], ["M9", 69.776, 114.000], ["M9", 61.584, 188.400], ["M9", 61.584, 192.400], ["M9", 61.584, 196.400], ["M9", 61.584, 200.400], ["M9", 69.776, 188.400], ["M9", 69.776, 192.400], ["M9", 69.776, 196.400], ["M9", 69.776, 200.400], ["M9", 102.544, 58.800], ["M9", 102.544, 62.800], ["M9", 102.544, 66.800], ["M9", 102.544, 70.800], ["M9", 110.736, 58.800], ["M9", 110.736, 62.800], ["M9", 110.736, 66.800], ["M9", 110.736, 70.800], ["M9", 102.544, 145.200], ["M9", 102.544, 149.200], ["M9", 102.544, 153.200], ["M9", 102.544, 157.200], ["M9", 110.736, 145.200], ["M9", 110.736, 149.200], ["M9", 110.736, 153.200], ["M9", 110.736, 157.200], ["M9", 143.504, 15.600], ["M9", 143.504, 19.600], ["M9", 143.504, 23.600], ["M9", 143.504, 27.600], ["M9", 149.648, 15.600], ["M9", 149.648, 19.600], ["M9", 149.648, 23.600], ["M9", 149.648, 27.600], ["M9", 151.696, 15.600], ["M9", 151.696, 19.600], ["M9", 151.696, 23.600], ["M9", 151.696, 27.600], ["M9", 157.840, 15.600], ["M9", 157.840, 19.600], ["M9", 157.840, 23.600], ["M9", 157.840, 27.600], ["M9", 143.504, 102.000], ["M9", 143.504, 106.000], ["M9", 143.504, 110.000], ["M9", 143.504, 114.000], ["M9", 149.648, 102.000], ["M9", 149.648, 106.000], ["M9", 149.648, 110.000], ["M9", 149.648, 114.000], ["M9", 151.696, 102.000], ["M9", 151.696, 106.000], ["M9", 151.696, 110.000], ["M9", 151.696, 114.000], ["M9", 157.840, 102.000], ["M9", 157.840, 106.000], ["M9", 157.840, 110.000], ["M9", 157.840, 114.000], ["M9", 143.504, 188.400], ["M9", 143.504, 192.400], ["M9", 143.504, 196.400], ["M9", 143.504, 200.400], ["M9", 149.648, 188.400], ["M9", 149.648, 192.400], ["M9", 149.648, 196.400], ["M9", 149.648, 200.400], ["M9", 151.696, 188.400], ["M9", 151.696, 192.400], ["M9", 151.696, 196.400], ["M9", 151.696, 200.400], ["M9", 157.840, 188.400], ["M9", 157.840, 192.400], ["M9", 157.840, 196.400], ["M9", 157.840, 200.400], ["M9", 190.608, 58.800], ["M9", 190.608, 62.800], ["M9", 190.608, 66.800], ["M9", 190.608, 70.800], ["M9", 192.656, 58.800], ["M9", 192.656, 62.800], ["M9", 192.656, 66.800], ["M9", 192.656, 70.800], ["M9", 198.800, 58.800], ["M9", 198.800, 62.800], ["M9", 198.800, 66.800], ["M9", 198.800, 70.800], ["M9", 200.848, 58.800], ["M9", 200.848, 62.800], ["M9", 200.848, 66.800], ["M9", 200.848, 70.800], ["M9", 190.608, 145.200], ["M9", 190.608, 149.200], ["M9", 190.608, 153.200], ["M9", 190.608, 157.200], ["M9", 192.656, 145.200], ["M9", 192.656, 149.200], ["M9", 192.656, 153.200], ["M9", 192.656, 157.200], ["M9", 198.800, 145.200], ["M9", 198.800, 149.200], ["M9", 198.800, 153.200], ["M9", 198.800, 157.200], ["M9", 200.848, 145.200], ["M9", 200.848, 149.200], ["M9", 200.848, 153.200], ["M9", 200.848, 157.200], ["M9", 233.616, 15.600], ["M9", 233.616, 19.600], ["M9", 233.616, 23.600], ["M9", 233.616, 27.600], ["M9", 241.808, 15.600], ["M9", 241.808, 19.600], ["M9", 241.808, 23.600], ["M9", 241.808, 27.600], ["M9", 233.616, 102.000], ["M9", 233.616, 106.000], ["M9", 233.616, 110.000], ["M9", 233.616, 114.000], ["M9", 241.808, 102.000], ["M9", 241.808, 106.000], ["M9", 241.808, 110.000], ["M9", 241.808, 114.000], ["M9", 233.616, 188.400], ["M9", 233.616, 192.400], ["M9", 233.616, 196.400], ["M9", 233.616, 200.400], ["M9", 241.808, 188.400], ["M9", 241.808, 192.400], ["M9", 241.808, 196.400], ["M9", 241.808, 200.400], ["M9", 274.576, 58.800], ["M9", 274.576, 62.800], ["M9", 274.576, 66.800], ["M9", 274.576, 70.800], ["M9", 282.768, 58.800], ["M9", 282.768, 62.800], ["M9", 282.768, 66.800], ["M9", 282.768, 70.800], ["M9", 274.576, 145.200], ["M9", 274.576, 149.200], ["M9", 274.576, 153.200], ["M9", 274.576, 157.200], ["M9", 282.768, 145.200], ["M9", 282.768, 149.200], ["M9", 282.768, 153.200], ["M9", 282.768, 157.200], ["M9", 323.728, 15.600], ["M9", 323.728, 19.600], ["M9", 323.728, 23.600], ["M9", 323.728, 27.600], ["M9", 331.920, 15.600], ["M9", 331.920, 19.600], ["M9", 331.920, 23.600], ["M9", 331.920, 27.600], ["M9", 323.728, 102.000], ["M9", 323.728, 106.000], ["M9", 323.728, 110.000], ["M9", 323.728, 114.000], ["M9", 331.920, 102.000], ["M9", 331.920, 106.000], ["M9", 331.920, 110.000], ["M9", 331.920, 114.000], ["M9", 323.728, 188.400], ["M9", 323.728, 192.400], ["M9", 323.728, 196.400], ["M9", 323.728, 200.400], ["M9", 331.920, 188.400], ["M9", 331.920, 192.400], ["M9", 331.920, 196.400], ["M9", 331.920, 200.400]]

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
from = ["u_bridge.request_level", "u_bridge.ack_level", "u_registers.core_irq", "u_core_reset.*"]
reason = "level handshake of the register bridge and the core reset copy, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.rdata_hold"]
reason = "held request and read data, stable while the synchronized request or acknowledge level that qualifies them moves"

[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field above bit 9, while the register port keeps its 32-bit width"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"
