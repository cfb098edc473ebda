# Mirbat-JNL atomic-write journal

The journal is the atomic-write stage of a SAS/SATA-to-NVMe bridge controller. It takes atomic
writes from the SAS side on a 256-bit stream, stages every 512-byte sector in a 64 KiB ring held
by four bank partitions, commits a command once all of its sectors have landed with their
CRC-32C, and drains committed sectors to the NVMe side on a 256-bit valid/ready port. Host reads
are checked against an index of open commands and are served from the ring, stalled or passed.
The top `journal` holds four hardened `journal_bank` partitions and 18 SRAMs, and is closed on
ASAP7 at 850 MHz (SS, 0.63 V, 100 C) under the product's manufacturability rules.

![Layout of the top](doc/figures/journal.png)

*The routed top `journal` of release 1.1 (run R20), drawn by `scripts/layout_picture.tcl` (`make
pictures`): the four bank copies in the quadrants, the column and arms of the top's own logic, the
header SRAM and the commit log in the column, the top's 29 spare-cell groups in yellow, and clock
routing. Signal routing and supplies are hidden. The routed bank with its 16 spare groups is in
`doc/figures/journal_bank.png` (run R18; the bank of R20 is the same, byte for byte).*

**Status: release 1.1 has SIGNOFF PASS at both levels, and every own check and hand-off check
passes.** Release 1.1 is the release run R20, which ran `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit 732fd8e and passed sign-off's release bars at both levels, with
the record compared (record `runs/r20_release_1_1.rst`). The table below gives its figures. Its
base layers are ready for metal-only ECOs. Both levels hold spare-cell groups, the revision byte
of `ID` comes from tie cells, and each level has a scripted metal-only ECO stage, which starts
only from a base equal to the released digests in `runs/base_layout.sha256`. The clean build
gave exactly those digests.

Release 1.1 was first cut as run R18 (commit 24e2481) and repeated on a new machine as R19. Its
top's hand-off model at SS was 5.15 ps optimistic on `rq_lba[3]`, because the router's model
writer leaves out an internal arc of the full adder. R20 keeps the full adder out of the top's
synthesis (the bank is unchanged, byte for byte), and the models now agree with the routed top
within 1.01 ps. The new top placed differently, so the clock-tree hook moves a clock gate beside
the root of its tree and keeps a fifth of each slew limit on the scan-enable repair
(`tools/README.rst`, `runs/r20_release_1_1.rst`).

Two ECO rehearsals ran on the R20 base. The revision rehearsal and the bank rehearsal have
SIGNOFF PASS. The bank rehearsal's top configuration has SIGNOFF OPEN, because sign-off's
`frozen` check stops on a level whose layout the ECO leaves unchanged. That item stands in
`signoff/pending` as a fault of the sign-off command, and the ECO stage's base check stands in
for it.

Open items, all in `signoff/pending`:

- Global routing of the top leaves 2 gcell edges one track over before detailed routing, against
  zero (1 in R18). Detailed routing ends with no marker.
- `rehearsal_bank_top:frozen`, a fault of the sign-off command (above).

Release 1.0 (run R13, commit 4be6376) still builds from its commit.

`INDEX_ENTRIES` is 20. The RTL is frozen at commit 06cb7ae, the last change of `rtl/`, which
followed the timing of the top at 20 entries (R08, R09) and the arming of the RTL assertions in
gate-level runs (R10). Since then one change has been made, with its reason: the revision byte of
`ID` comes from tie cells behind a wrapper (commit d408fd7), so that a metal-only revision can
change it. The synthesis of the top changed once more in R20 (no full adder), the RTL did not.
Later RTL changes need a reason from a report, a review finding or a failing test. The chip team's notes are in `doc/integration.rst`.

## Targets and results

Figures are measured, at SS with 5% derates and uncertainty, unless marked. Figures that rest on
the typical-only SRAM views are estimates. All come from the release run R20 on commit 732fd8e.

| Target | Limit | journal_bank | journal |
|---|---|---|---|
| Core clock, setup at SS (func) | 1.176 ns, slack >= 0 | +108.7 ps | +36.6 ps |
| Hold at FF | slack >= 0 | +10.1 ps | +6.1 ps |
| Scan shift, setup at SS | 10 ns | +3.20 ns | +0.89 ns |
| Register port on `clk_reg` | 4 ns in and out | n/a | met (slack check) |
| Port budgets (530, 590, 470, 590 ps) | as locked | met (sdc check) | met (sdc check) |
| Clock insertion, flat from `clk` | at most 600 ps | 241.5 ps mean in the bank | 539.7 ps at SS (own check) |
| Flat timing across the hierarchy | slack >= 0 | n/a | setup +42.9 ps, hold +6.1 ps (own check) |
| SLVT share | at most 32% | 0.1% | 3.1% |
| Partition utilization at start | 54% | 54.0% (58.6% final) | n/a |
| Plain channels | at most 12 um | n/a | 0.16 um |
| Clock trunks below their layers | 0 | 0 | 0 |
| Flops and 5-pin cells without padding | 0 | 0 | 0 |
| Wires on reserved M6/M7 tracks | 0 | 0 | 0 |
| Spare groups, cells and area | every kind within 30 um | 16, 128, 17.5 um2 (18.3 um) | 29, 232, 31.7 um2 (24.1 um) |
| Flops on scan chains, spares included | every flop | 1,855 of 1,855 | 10,646 of 10,646 |
| Static drop per rail, fed at the bumps | bank 0.5%, top 2.0% | 0.160% | 1.74% VDD, 1.76% VSS |
| DRC beyond a stock block's rules, LVS | none, clean | none, clean | none, clean |
| Global-route overflow before detailed routing | 0 | 0 | 2 edges (open) |
| Hand-off Liberty model against routed timing | within 5 ps | n/a | SS 1.01 ps, TT 0.59 ps, FF 0.63 ps |
| Ingress and drain rate (workload) | at least 99.5% | 100.00% | 100.00% |
| Read stall rate (workload) | none | 10.95% | 10.95% |
| Answer latency of a query | within 5 cycles | n/a | exactly 5 (bench) |
| Cells at synthesis | ceiling 48,000 and 34,000, bar 1.5 times | 7,068 | 37,881 |
| Die area (goal) | 12,411 and 74,650 um2 | 12,410 um2 | 74,650 um2 |
| Coverage, lines and branches | at least 90% | 98.2%, 98.6% | 99.4%, 99.0% |
| Mutants caught, all and control | 85% and 70% | 86.7%, 100% | 93.3%, 90.0% |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |

Power is 30.0 mW a bank and 149.8 mW for the whole block, an estimate on the SRAMs' typical-only
views. The die is 345.6 x 216 um and a bank 124.902 x 99.36 um. The sizes and the outline are
derived in the specification (`doc/plan.rst`). All levels hold 66,068 cells after placement and
routing, against about 113,000 in the customer's estimate. The scan shift simulation passes all
64 chains of the top, the bank chains included, and the four-state reset check passes. The five
worst setup and hold paths of each level at sign-off are listed in the release record.

## Known weaknesses

What is met but with little room, and what the checks leave unseen. Records are in `runs/`.

- Top hold +6.1 ps at FF, on scan paths between drain FIFO entries, where the top's routed
  repair aims at 5 ps (R20; +9.3 ps in R18). Bank hold +10.1 ps at FF on scan paths, against
  its 10 ps margin. Top setup is +36.6 ps at SS, limited by `rq_lba[2]` into the query's
  near-bound registers (`query_near_low`).
- The TT and FF Liberty models are checked against one extraction, since the kit has one set of
  extraction rules: they test the libraries, not a corner's wires. The top's models hold no full
  adder only because synthesis keeps it out; the router's model writer still drops the adder's
  internal arc (`tools/README.rst`, `make model-writer-case`).
- The top's routed repair times the router's own extraction, which reads about 7% more
  capacitance than sign-off's. The bank's routed ECO does one repair round and does not check
  its result against the hold margin; the stage reports after it do.
- One of the ten stop conditions of the spare-cell and revision hooks has no bad input: a
  missing master, since a database's masters can be neither removed nor renamed (`make
  hooks-bad-bank hooks-bad-top` covers the other nine).
- The bank rehearsal's change is seen only by a bank-level bench; the top's bench alone kills
  83.3% of its mutants. Top mutant S-7 (an access held through a core reset, performed one cycle
  early) is seen by no port or register (the review table).
- The hold select and the compare rest on derived bounds (live slots within 128, an entry
  within 190 sectors) that are not proved. Sign-off's `rtl` check at the top rests on random runs
  for 3 of its compare points. The index model runs at 235 s of its 5-minute budget.
- Departures written in the specification: `in_tready` can drop for a few cycles under bursts of
  short framing-error commands, and the drain FIFO sits in the column.
- Global routing of the top leaves 2 gcell edges one track over (open item `grt-overflow-top`).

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
four-state reset check, the product-rule, SLVT, spare-spread and scan-chain checks, a scan shift
simulation of the placed bank, the feed points of the top's sign-off configuration against the
bump array, and the bank rehearsal's own bench on the patched and on the base RTL. Build products go to `build/`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off,
and the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and
commands stand in [tools/README.rst](tools/README.rst). Around them it uses
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD for pictures, OpenSTA (`sta`) for the
model-writer case, Verilator,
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
