# Mirbat-JNL atomic-write journal

The journal is the atomic-write stage of a SAS/SATA-to-NVMe bridge controller. It takes atomic
writes from the SAS side on a 256-bit stream, stages every 512-byte sector in a 64 KiB ring held
by four bank partitions, commits a command once all of its sectors have landed with their
CRC-32C, and drains committed sectors to the NVMe side on a 256-bit valid/ready port. Host reads
are checked against an index of open commands and are served from the ring, stalled or passed.
The top `journal` holds four hardened `journal_bank` partitions and 18 SRAMs, and is closed on
ASAP7 (SS, 0.63 V, 100 C) under the product's manufacturability rules in two speed grades of one
layout: 850 MHz, the specification's, and 1 GHz.

![Layout of the top](doc/figures/journal.png)

*The routed top `journal` of the 2.0 layout (run R23, the same layout as release 2.0's), drawn by `scripts/layout_picture.tcl` (`make
pictures`): the four bank copies in the quadrants, the column and arms of the top's own logic, the
header SRAM and the commit log in the column, the top's 29 spare-cell groups in yellow, and clock
routing. Signal routing and supplies are hidden. The routed bank of R23 with its 16 spare groups
is in `doc/figures/journal_bank.png`.*

**Status: release 2.0 (run R24, commit 9376599) is the current release. It ships the 850 MHz grade,
signed off at both levels under the release bars. Its 1 GHz grade is open and is not signed
off.** Release 2.0 is one new layout per level that serves both grades. R24 is one run of `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout:

| Level | 850 MHz grade | 1 GHz grade |
|---|---|---|
| journal_bank | SIGNOFF PASS | SIGNOFF FAIL: bench fault (below) |
| journal | SIGNOFF PASS | SIGNOFF FAIL: bench fault, and the bank's 1 GHz run failed |

Every physical check passes in both grades at both levels. The 1 GHz grade fails on one run
of the locked bench alone. At the 1.0 ns clock its `reset_both` run ends one command's drain 17
cycles after the next command commits, and the bench's reference model counts the drain as
continuing without the 19-cycle commit-to-drain latency that the specification gives. It flags
the one-cycle gap in `dr_valid` that the specification allows. The same check fails at 850 MHz for
other seeds. The bench is locked, so it stays as it is. The 1 GHz coverage and mutant checks cannot
run while a bench run fails, so they run in the 850 MHz grade only. A release under the release
bars therefore signs off the 850 MHz grade alone, and the 1 GHz grade stays open.

The 1 GHz grade needed no RTL, placement or SLVT change. The current RTL met 1 GHz after placement
at the top and within 8.1 ps in the bank, and closed in the clock-tree and routing stages (trial
R22). Two findings of that trial changed the flow:

- The bank's control outputs now leave the top 78% of the period. The specification derives the
  shares again from the routed top (Bank port budgets).
- The top now repairs hold, and setup again, in an ECO stage on the open extractor's wires, which
  is what sign-off times. The router's own repair after detailed routing reads about 7% more
  capacitance and now repairs setup only.

Both ECO rehearsals ran again on the 2.0 layout in the release run, their ECO stages timing the
1 GHz grade, and each was judged in both grades. The revision rehearsal has SIGNOFF PASS at
850 MHz. The bank rehearsal failed at 850 MHz on mutants alone, so its top configuration fails
`levels` as well. At a release sign-off counts the design's own bench alone for mutants, and the
bank's is the top's bench: it catches 83.3% of the rehearsal's 30 mutants (at least 85%). The five
that survive show only on the bank's ports, and the top's bench cannot reach them (the review
table, S-2 to S-5, and the rehearsal's change itself). The bank's own benches on its ports catch
all five, so without the release bars the bank rehearsal catches 100% and its sign-off passes
(R25), as R23's had. Every 1 GHz run fails on the bench fault. The bank rehearsal's top
configuration now has no frozen check (the review table, E-5).

Each level has one set of constraints, which takes the grade from `GRADE` and stops without it.
Each grade has sign-off configurations of its own (`signoff/journal_1ghz.toml` and
`journal_bank_1ghz.toml`, with complete limits files of the 1 GHz figures), and these judge the
same DEF and GDS. The 850 MHz configurations still include the locked limits.

Open items, all in `signoff/pending`:

- The 1 GHz grade's bench fault (`*_1ghz:bench`, `gatesim`, `coverage`, `mutants`), above.
- The bank rehearsal under the release bars: mutants 83.3% by the top's bench alone, against 85%
  (R24), above. This item is not in `signoff/pending`, since a run without the release bars
  passes it with the bank's own benches (R25), and sign-off asks for a row that nothing fails
  under to be removed.
- Global routing of the top leaves 4 gcell edges one track over before detailed routing, against
  zero (2 in R20). Detailed routing ends with no marker.

Release 1.1 builds from its commit: a clean clone of 732fd8e gave the released digests byte for
byte (R21). Release 1.0 (R13, commit 4be6376) was last shown to build by R13 itself. Release 2.0's
run R24 built both levels from a clean clone with the digests in `runs/base_layout.sha256`, which
R23 had written from the working build.

`INDEX_ENTRIES` is 20. The RTL is frozen at commit 06cb7ae, the last change of `rtl/`, which
followed the timing of the top at 20 entries (R08, R09) and the arming of the RTL assertions in
gate-level runs (R10). Since then one change has been made, with its reason: the revision byte of
`ID` comes from tie cells behind a wrapper (commit d408fd7), so that a metal-only revision can
change it. The synthesis of the top changed once more in R20 (no full adder), the RTL did not,
and the 1 GHz grade left it as it was (R22). Later RTL changes need a reason from a report, a
review finding or a failing test. The chip team's notes are in `doc/integration.rst`.

## Targets and results

Figures are measured, at SS with 5% derates and uncertainty, unless marked. Figures that rest on
the typical-only SRAM views are estimates. All come from run R24, the release run of release 2.0;
release 1.1's figures are in `runs/r20_release_1_1.rst`. Where a
limit has one figure, it holds in both grades.

| Target | Limit, 850 MHz / 1 GHz | bank, 850 MHz | bank, 1 GHz | top, 850 MHz | top, 1 GHz |
|---|---|---|---|---|---|
| Core clock, setup at SS (func) | 1.176 / 1.000 ns, slack >= 0 | +105.0 ps | +53.1 ps | +109.5 ps | +23.5 ps |
| Hold at FF | slack >= 0 | +10.1 ps | +10.1 ps | +9.5 ps | +9.5 ps |
| Scan shift, setup at SS | 10 ns | +2.05 ns | +2.05 ns | +0.91 ns | +0.74 ns |
| Register port on `clk_reg` | 4 ns in and out | n/a | n/a | met (slack check) | met (slack check) |
| Port budgets | 530, 590, 470, 590 / 450, 500, 400, 500 ps | met (sdc check) | met (sdc check) | met (sdc check) | met (sdc check) |
| Port registers off the mean arrival | 58.8 / 50 ps | 8.8 ps | 8.8 ps | 13.7 ps | 13.7 ps |
| Clock insertion, flat from `clk` | at most 600 ps | 232.7 ps mean in the bank | same | 550.7 ps at SS (own check) | same |
| Flat timing across the hierarchy | slack >= 0 | n/a | n/a | setup +121.5 ps, hold +4.8 ps (own check) | setup +35.5 ps, hold +4.8 ps (own check) |
| SLVT share | at most 32% | 1.9% | same | 4.0% | same |
| Static drop per rail, fed at the bumps | bank 0.5 / 0.3%, top 2.0 / 2.2% | 0.163% | 0.192% | 1.76% | 2.07% |
| Power (estimate) | none | 29.9 mW | 35.2 mW | 150.1 mW | 176.8 mW |
| DRC beyond a stock block's rules, LVS | none, clean | none, clean | same | none, clean | same |
| Global-route overflow before detailed routing | 0 | 0 | same | 4 edges (open) | same |
| Ingress and drain rate (workload) | at least 99.5% | 100.00% | 100.00% | 100.00% | 100.00% |
| Answer latency of a query | within 5 cycles | n/a | n/a | exactly 5 (bench) | exactly 5 (bench) |
| Cells at synthesis | ceiling 48,000 and 34,000, bar 1.5 times | 7,314 | same | 37,916 | same |
| Die area (goal) | 12,411 and 74,650 um2 | 12,410 um2 | same | 74,650 um2 | same |
| Coverage, lines and branches | at least 90% | 98.2%, 98.6% | not run (bench fault) | 99.4%, 99.0% | not run (bench fault) |
| Mutants caught, all and control, by the design's own bench as at a release | 85% and 70% | 86.7%, 100% (100%, 100% with the bank's own bench, R25) | not run (bench fault) | 93.3%, 90.0% | not run (bench fault) |
| Bench and gate-level runs | every run passes | 12 of 12 | 11 of 12 (bench fault) | 12 of 12 | 11 of 12 (bench fault) |
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | FAIL (bench fault) | PASS | FAIL (bench fault) |

| Own check | Limit | journal_bank | journal |
|---|---|---|---|
| Partition utilization at start | 54% | 54.0% (58.8% final) | n/a |
| Plain channels | at most 12 um | n/a | 0.16 um |
| Clock trunks below their layers, unpadded flops and 5-pin cells, wires on reserved M6/M7 tracks | 0 | 0, 0, 0 | 0, 0, 0 |
| Spare groups, cells and area | every kind within 30 um | 16, 128, 17.5 um2 (18.2 um) | 29, 232, 31.7 um2 (24.1 um) |
| Flops on scan chains, spares included | every flop | 1,855 of 1,855 | 10,646 of 10,646 |
| Scan shift simulation | every chain | 8 of 8 | 64 of 64 |
| Hand-off Liberty model against routed timing, both grades | within 5 ps | n/a | SS 1.02 ps, TT 0.83 ps, FF 0.47 ps |

The own checks are the same layout's in both grades, and flat timing and the Liberty checks ran in
each. Power is 29.9 mW a bank and 150.1 mW for the whole block at 850 MHz, and 35.2 and 176.8 mW
at 1 GHz, estimates on the SRAMs' typical-only views.

The die is 345.6 x 216 um and a bank 124.902 x 99.36 um. The sizes and the outline are derived in
the specification (`doc/plan.rst`), and so are the 1 GHz grade's figures (Speed grades). All
levels hold 67,087 cells after placement and routing, against about 113,000 in the customer's
estimate. The five worst setup and hold paths of each level in each grade are in the R24 record.

## Known weaknesses

What is met but with little room, and what the checks leave unseen. Records are in `runs/`.

- The 1 GHz grade is open on a fault of the locked bench (above): its reference model leaves the
  commit-to-drain latency out of a drain run that crosses a command boundary. Seeds other than
  the configured ones hit the same false error at 850 MHz (`reset_both` seeds 4, 5 and 36).
- Top hold +9.5 ps at FF and bank hold +10.1 ps at FF, both on scan paths, against margins of 5
  and 10 ps; flat timing reads top hold +4.8 ps. Top setup at SS is +109.5 ps at 850 MHz and +23.5 ps at
  1 GHz, limited by `rq_lba` into the query's near-bound registers; the bank's worst
  1 GHz path is its input clock-gate enable (`wr_valid` into `u_input_gate`), +53.1 ps.
- The TT and FF Liberty models are checked against one extraction, since the kit has one set of
  extraction rules: they test the libraries, not a corner's wires. The top's models hold no full
  adder only because synthesis keeps it out; the router's model writer still drops the adder's
  internal arc (`tools/README.rst`, `make model-writer-case`).
- The ECO stages of both levels make one repair round and do not check their result against the
  hold margin; the stage reports after them do. In R23 neither found an end below its margin.
- One of the ten stop conditions of the spare-cell and revision hooks has no bad input: a
  missing master, since a database's masters can be neither removed nor renamed (`make
  hooks-bad-bank hooks-bad-top` covers the other nine).
- At a release, sign-off counts the top's bench alone for the bank's mutants: 26 of 30 for the
  bank (86.7%, the fewest that pass) and 25 of 30 for the bank rehearsal. The bank's survivors show
  only on its own ports (the review table, S-1 to S-5), where the bank's own bench catches them
  outside a release (R25). Top mutant S-7 (an access held through a core reset, performed one
  cycle early) is seen by no port or register (the review table).
- The hold select and the compare rest on derived bounds (live slots within 128, an entry
  within 190 sectors) that are not proved. Sign-off's `rtl` check rests on random runs for 3
  compare points at the top and, since the 1 GHz synthesis, for 160 of the bank's 6,415 (the
  read CRC registers). The index model runs at 235 s of its 5-minute budget.
- Departures written in the specification: `in_tready` can drop for a few cycles under bursts of
  short framing-error commands, and the drain FIFO sits in the column.
- Global routing of the top leaves 4 gcell edges one track over (open item `grt-overflow-top`).

## Building

| Command | Does |
|---|---|
| `make test` | the landing checks (below), about 15 minutes on 15 cores (15 min 17 s at R23) |
| `make model` | the two protocol models in rumur, outside the landing checks |
| `make bank-final`, `make top-final` | each level from synthesis to routed database, GDS and views |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off of each level in both grades, the own checks, the hand-off views and both ECO rehearsals |
| `make signoff-bank-850mhz`, `signoff-top-1ghz` and the like | one level's sign-off in one grade |
| `make bank-pin-sides` | each side of every bank pin on the final layouts in both grades, against the bank's budgets |
| `make signoff SIGNOFF_FLAGS=--release` | the same with sign-off's release bars, as for a release |
| `make checks`, `make checks-bad` | the own checks on the routed databases (among them the top's bench with the bank's routed netlist in place of its RTL), and each check on its bad input |
| `make handoff`, `make handoff-checks-bad` | the hand-off views under `build/handoff` with their checks, and each view check on its bad input |
| `make pictures` | the layout pictures in `doc/figures` |
| `make rehearsal-revision`, `make rehearsal-bank` | the two metal-only ECO rehearsals on the rebuilt base, with their sign-off |
| `make feed-points` | the top's bump feed points in its sign-off configuration, from the bump array |
| `make bank-bench`, `make bank-bench-bad`, `make bank-bench-late-bad` | the bank's bench of record, on the bank's RTL, on a copy whose `cr_valid` keeps no reset, and on a copy that returns every beat one cycle late |
| `make drain-rule`, `make drain-rule-bad` | the top's bench on the base RTL in both grades, and on two drain copies that break the drain-run rule (a low cycle inside a command, a first beat 4 cycles after it is due) |
| `make bench-sweep` | seeds 1 to 60 of six runs of the top's bench in both grades, with a table of failures by message (a report) |

Sign-off's figures are recorded in `runs/signoff.csv` by a run of their own
(`signoff run signoff/NAME.toml --record`) once a level passes.

The landing checks run the sign-off command on the sources of both levels (lock, design, bench,
coverage and mutants in the 850 MHz grade, the bench again in the 1 GHz grade), the grade check
(both sets of constraints stop without a grade, and the 1 GHz configuration fails on an 850 MHz
period), the bank to its routed views and the top through placement, equivalence of
the placed bank and top netlists with the RTL (the top's with the banks and SRAMs as boxes), the
floorplan and scan check with its bad case, the early constraint checks of both levels in both grades, the
four-state reset check, the product-rule, SLVT, spare-spread and scan-chain checks, a scan shift
simulation of the placed bank, the feed points of the top's sign-off configuration against the
bump array, the bank's bench of record with its two bad inputs, and its rehearsal copy on the
patched and on the base RTL. Build products go to `build/`.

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
| `constraints/` | SDC of each level, with the grade (`GRADE`) and the mode (`func`, `shift`) from sign-off's variables |
| `platform/` | the build-time product copy of the ASAP7 platform |
| `flow/` | flow settings and Tcl hooks of each level: floorplan, pins, grid, scan, clock tree, routing, ECO, views |
| `scripts/` | own checks: floorplan and scan, product rules, SLVT share, channels, insertion, flat timing, scan shift; hand-off views and their checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table, the integration notes (`integration.rst`) and the generated pin order (`journal_pins.csv`, written by `make handoff`) |
| `handoff.mk` | the hand-off views of the top and their checks |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
