# Mirbat-JNL atomic-write journal

The journal is the atomic-write stage of a SAS/SATA-to-NVMe bridge controller. It takes atomic
writes from the SAS side on a 256-bit stream, stages every 512-byte sector in a 64 KiB ring held
by four bank partitions, commits a command once all of its sectors have landed with their
CRC-32C, and drains committed sectors to the NVMe side on a 256-bit valid/ready port. Host reads
are checked against an index of open commands and are served from the ring, stalled or passed.
The top `journal` holds four hardened `journal_bank` partitions and 18 SRAMs, and is closed on
ASAP7 at 850 MHz (SS, 0.63 V, 100 C) under the product's manufacturability rules.

![Layout of the top](doc/figures/journal.png)

*The routed top `journal` (run R05), drawn by `scripts/layout_picture.tcl` (`make pictures`): the
four bank copies in the quadrants, the column and arms of the top's own logic, the header SRAM and
the commit log in the column, clock routing shown, signal routing and supplies hidden. The
routed bank is in `doc/figures/journal_bank.png` (run R03).*

**Status: not signed off.** The bank partition has SIGNOFF PASS (run R04). The top does not:
its static drop fed at the bump sites is 4.72% on VDD and 6.27% on VSS against 2.0%, its grid
leaves 1,790 V7 enclosure markers, and its figures are not recorded yet (run R06). The project's
rules report finds 3 short clock trunk pieces below M5 in the bank. Every open item stands in
`signoff/pending`; runs are in `runs/table.rst`.

The RTL is frozen at commit 4328045, the last change of `rtl/`. Later RTL changes need a reason
from a report, a review finding or a failing test.

## Targets and results

Figures are measured, at SS with 5% derates and uncertainty, unless marked. Figures that rest on
the typical-only SRAM views are estimates.

| Target | Limit | journal_bank | journal | Run |
|---|---|---|---|---|
| Core clock, setup at SS (func) | 1.176 ns, slack >= 0 | +117.8 ps | +26.3 ps | R04, R06 |
| Hold at FF | slack >= 0 | +9.5 ps | +9.4 ps | R04, R06 |
| Scan shift, setup at SS | 10 ns | +3.19 ns | +0.86 ns | R04, R06 |
| Register port on `clk_reg` | 4 ns in and out | n/a | met (slack check) | R06 |
| Port budgets (530, 590, 470, 590 ps) | as locked | n/a | met (sdc check) | R06 |
| Clock insertion, flat from `clk` | at most 600 ps | 243 ps mean in the bank | 530.7 ps at SS (own check) | R06 |
| SLVT share | at most 32% | 0.8% | 5.9% (placed) | R01, R02 |
| Partition utilization at start | 54% | 54.0% (58.4% final) | n/a | R03 |
| Plain channels | at most 12 um | n/a | 0.16 um (placed) | R02 |
| Clock trunks on upper layers | 0 pieces below | 3 pieces, 0.879 um | 0 | R03, R05 |
| Padding of flops and 5-pin cells | 0 missing | 0 | 0 | R03, R05 |
| Wires on reserved M6/M7 tracks | 0 | 0 | 0 | R03, R05 |
| Static drop per rail | bank 0.5%, top 2.0% | 0.157% | 4.72% VDD, 6.27% VSS (bumps) | R04, R06 |
| DRC beyond a stock block's rules | none | none | 1,790 V7 enclosure markers | R04, R06 |
| Ingress and drain rate (workload) | at least 99.5% | 100.00% | 100.00% | R04, R06 |
| Answer latency of a query | within 5 cycles | n/a | exactly 5 (bench) | R06 |
| Cells at synthesis (planned) | 24,000 and 17,000 | 7,068 | 31,311 | R01, R02 |
| Coverage, lines and branches | at least 90% | 98.1%, 98.6% | 99.2%, 98.6% | R04, R06 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26, 20 | 27, 20 | R04, R06 |
| Sign-off verdict | SIGNOFF PASS | PASS | FAIL (drop, DRC, record) | R04, R06 |

Power is 29.8 mW a bank and 146.5 mW for the whole block, an estimate on the SRAMs' typical-only
views. The die is 345.6 x 216 um and a bank 124.902 x 99.36 um. The sizes and the outline are
derived in the specification (`doc/plan.rst`). All levels hold 59,514 cells after placement and
routing, against about 113,000 in the customer's estimate.

## Building

| Command | Does |
|---|---|
| `make test` | the landing checks (below), about 15 minutes on 15 cores |
| `make model` | the two protocol models in rumur, outside the landing checks |
| `make bank-final`, `make top-final` | each level from synthesis to routed database, GDS and views |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off and the own checks |
| `make pictures` | the layout pictures in `doc/figures` |

The landing checks run the sign-off command on the sources of both levels (lock, design, bench
and mutants), the bank through synthesis and placement, equivalence of the placed bank netlist
with the RTL, the floorplan and scan check with its bad case, the early constraint checks of both
levels, the four-state reset check, the product-rule and SLVT checks and a scan shift simulation
of the placed bank. Build products go to `build/`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off,
and the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and
commands stand in [tools/README.rst](tools/README.rst). Around them it uses
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD for pictures, Verilator,
KLayout for the GDS merge, and rumur (Debian package `rumur`) for the protocol models.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the project's SRAM models |
| `tb/` | the self-checking testbench, the reference model and the four-state check |
| `model/` | Murphi models of the ring protocol and of the index pipeline |
| `constraints/` | SDC of each level, with the mode (`func`, `shift`) from the sign-off variable |
| `platform/` | the build-time product copy of the ASAP7 platform |
| `flow/` | flow settings and Tcl hooks of each level: floorplan, pins, grid, scan, clock tree, routing, ECO, views |
| `scripts/` | own checks: floorplan and scan, product rules, SLVT share, channels, insertion, flat timing, scan shift |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
