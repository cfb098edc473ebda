# Mirbat-JNL atomic-write journal

The journal is the atomic-write stage of a SAS/SATA-to-NVMe bridge controller. It takes atomic
writes from the SAS side on a 256-bit stream, stages every 512-byte sector in a 64 KiB ring held
by four bank partitions, commits a command once all of its sectors have landed with their
CRC-32C, and drains committed sectors to the NVMe side on a 256-bit valid/ready port. Host reads
are checked against an index of open commands and are served from the ring, stalled or passed.
The top `journal` holds four hardened `journal_bank` partitions and 18 SRAMs, and is closed on
ASAP7 at 850 MHz (SS, 0.63 V, 100 C) under the product's manufacturability rules.

![Layout of the top](doc/figures/journal.png)

*The routed top `journal` (run R12), drawn by `scripts/layout_picture.tcl` (`make pictures`): the
four bank copies in the quadrants, the column and arms of the top's own logic, the header SRAM and
the commit log in the column, clock routing shown, signal routing and supplies hidden. The
routed bank is in `doc/figures/journal_bank.png` (run R10).*

**Status: release 1.0 is signed off at both levels; release 1.1 is in progress.** Release 1.0 is
the release run R13, which ran `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit 4be6376 and passed sign-off's release bars at both levels (record
`runs/r13_release.rst`). That commit still builds release 1.0, and the table below gives its
figures.

The main branch now holds the base of release 1.1, which is ready for metal-only ECOs: spare-cell
groups at both levels, the revision byte of `ID` from tie cells, and a scripted metal-only ECO
stage of each level with two rehearsals (`make rehearsal-revision`, `make rehearsal-bank`). In the
working build (R15) both levels have SIGNOFF PASS: the bank at setup +108.7 ps and hold +10.1 ps,
the top at setup +11.9 ps and hold +9.3 ps. Release 1.1 has had no clean release run yet,
and its rehearsals are not yet signed off, so its figures are not in the table. One target of the
project's own is open: global routing of the top leaves 1 gcell edge one track over before
detailed routing, against zero (detailed routing ends with no marker). It stands in
`signoff/pending`.

`INDEX_ENTRIES` is 20. The RTL is frozen at commit 06cb7ae, the last change of `rtl/`, which
followed the timing of the top at 20 entries (R08, R09) and the arming of the RTL assertions in
gate-level runs (R10). Since then one change has been made, with its reason: the revision byte of
`ID` comes from tie cells behind a wrapper (commit d408fd7), so that a metal-only revision can
change it. Later RTL changes need a reason from a report, a review finding or a failing test. The chip team's notes are in `doc/integration.rst`.

## Targets and results

Figures are measured, at SS with 5% derates and uncertainty, unless marked. Figures that rest on
the typical-only SRAM views are estimates. All come from run R13 on commit 4be6376, except
where another run is named.

| Target | Limit | journal_bank | journal |
|---|---|---|---|
| Core clock, setup at SS (func) | 1.176 ns, slack >= 0 | +106.1 ps | +38.2 ps |
| Hold at FF | slack >= 0 | +9.9 ps | +6.1 ps |
| Scan shift, setup at SS | 10 ns | +3.19 ns | +0.88 ns |
| Register port on `clk_reg` | 4 ns in and out | n/a | met (slack check) |
| Port budgets (530, 590, 470, 590 ps) | as locked | met (sdc check) | met (sdc check) |
| Clock insertion, flat from `clk` | at most 600 ps | 220.9 ps mean in the bank | 508.5 ps at SS (own check) |
| Flat timing across the hierarchy | slack >= 0 | n/a | setup +41.3 ps, hold +4.3 ps (own check) |
| SLVT share | at most 32% | 0.1% | 2.7% |
| Partition utilization at start | 54% | 54.0% (58.6% final) | n/a |
| Plain channels | at most 12 um | n/a | 0.16 um |
| Clock trunks below their layers | 0 | 0 | 0 |
| Flops and 5-pin cells without padding | 0 | 0 | 0 |
| Wires on reserved M6/M7 tracks | 0 | 0 | 0 |
| Static drop per rail, fed at the bumps | bank 0.5%, top 2.0% | 0.159% | 1.74% VDD, 1.76% VSS |
| DRC beyond a stock block's rules, LVS | none, clean | none, clean | none, clean |
| Global-route overflow before detailed routing | 0 | 0 | 2 edges (open) |
| Ingress and drain rate (workload) | at least 99.5% | 100.00% | 100.00% |
| Read stall rate (workload) | none | 10.95% | 10.95% |
| Answer latency of a query | within 5 cycles | n/a | exactly 5 (bench) |
| Cells at synthesis | ceiling 48,000 and 34,000, bar 1.5 times | 7,068 | 37,053 |
| Die area (goal) | 12,411 and 74,650 um2 | 12,410 um2 | 74,650 um2 |
| Coverage, lines and branches | at least 90% | 98.2%, 98.6% | 99.4%, 99.0% |
| Mutants caught, all and control | 85% and 70% | 86.7%, 100% | 93.3%, 90.0% |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |

Power is 29.9 mW a bank and 149.6 mW for the whole block, an estimate on the SRAMs' typical-only
views. The die is 345.6 x 216 um and a bank 124.902 x 99.36 um. The sizes and the outline are
derived in the specification (`doc/plan.rst`). All levels hold 65,256 cells after placement and
routing, against about 113,000 in the customer's estimate. The scan shift simulation passes all
64 chains of the top, the bank chains included, and the four-state reset check passes.

## Building

| Command | Does |
|---|---|
| `make test` | the landing checks (below), about 15 minutes on 15 cores |
| `make model` | the two protocol models in rumur, outside the landing checks |
| `make bank-final`, `make top-final` | each level from synthesis to routed database, GDS and views |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off, the own checks and the hand-off views |
| `make signoff SIGNOFF_FLAGS=--release` | the same with sign-off's release bars, as for a release |
| `make checks`, `make checks-bad` | the own checks on the routed databases, and each check on its bad input |
| `make handoff`, `make handoff-checks-bad` | the hand-off views under `build/handoff` with their checks, and each view check on its bad input |
| `make pictures` | the layout pictures in `doc/figures` |
| `make rehearsal-revision`, `make rehearsal-bank` | the two metal-only ECO rehearsals on the rebuilt base, with their sign-off |
| `make feed-points` | the top's bump feed points in its sign-off configuration, from the bump array |

Sign-off's figures are recorded in `runs/signoff.csv` by a run of their own
(`signoff run signoff/NAME.toml --record`) once a level passes.

The landing checks run the sign-off command on the sources of both levels (lock, design, bench,
coverage and mutants), the bank to its routed views and the top through placement, equivalence of
the placed bank and top netlists with the RTL (the top's with the banks and SRAMs as boxes), the
floorplan and scan check with its bad case, the early constraint checks of both levels, the
four-state reset check, the product-rule and SLVT checks and a scan shift simulation of the
placed bank. Build products go to `build/`.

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
| `scripts/` | own checks: floorplan and scan, product rules, SLVT share, channels, insertion, flat timing, scan shift; hand-off views and their checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table, the integration notes (`integration.rst`) and the generated pin order (`journal_pins.csv`, written by `make handoff`) |
| `handoff.mk` | the hand-off views of the top and their checks |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
