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

*The routed top `journal` of the release 3.0 candidate (run R31), drawn by `scripts/layout_picture.tcl`
(`make pictures`): the four bank copies in the quadrants, the column and arms of the top's own
logic, the header SRAM and the commit log in the column, the top's 29 spare-cell groups in yellow,
and clock routing. Signal routing and supplies are hidden. The routed bank of R29 with its 16
spare groups is in `doc/figures/journal_bank.png`.*

**Status: release 2.1 (run R27, commit 25e3d92) is the current release. Main holds the release
3.0 candidate, a new layout of both levels with the SRAM clocks and the query stages gated, which meets the power
goals of release 3.0 at both levels in both grades, and with the mended arbiters of the header SRAM and the
commit log (R31). Its release run has not been made yet.**

Release 2.1 and every release before it have a defect that the candidate mends. The header SRAM
and the commit log granted reads only in cycles without a write, so a stream of one-beat
framing-error commands held the drain's reads, the serve's stored-CRC read and `MEM_READ` for as
long as the stream lasted. Data, order and CRC stay right, but the drain's Throughput rules
(interface note, Drain) break while such a stream lasts. On the candidate a read that a write
refuses takes its SRAM within four cycles (specification, Bank partition), and the locked bench's
framing run, which fails on release 2.1's RTL in both grades, passes (R31).

Release 3.0 keeps the function, ports, pins, outlines, grades, limits and constraints, and cuts
sign-off's power by at least 20% against R27 at each level and in each grade. The goals stand as
a `[[goal]]` on `power_mw` in the four sign-off configurations. Each SRAM wrapper now gates the
macro's clock on `ce` and its read register on the read of the cycle before, because the SRAM
views charge 1.345 pJ on every clock edge whether the macro is enabled or not. The breakdown and
the expected gain of each measure are in the specification (Power recovery), and the trials in
`runs/r28_power_trials.rst`. The query pipeline's three stages after the query register are
gated on the valid bit of the stage before, which saved another 0.65 mW at the top (R30). The saving rests on the views' clock
energy per edge and is an estimate, like every figure that rests on the typical-only SRAM views.

Power of the candidate (bank R29, top R31, sign-off's power check on the workload run of the
final netlist) against release 2.1 (R27):

| Level and grade | Goal | R27 | Candidate | Drop | Macros | Own cells | R27 own cells |
|---|---|---|---|---|---|---|---|
| journal_bank, 850 MHz | 23.78 mW | 29.72 mW | 21.61 mW | 27.3% | 18.87 mW | 2.74 mW | 3.88 mW |
| journal_bank, 1 GHz | 27.91 mW | 34.89 mW | 25.34 mW | 27.4% | 22.12 mW | 3.22 mW | 4.56 mW |
| journal, 850 MHz | 119.56 mW | 149.45 mW | 111.62 mW | 25.3% | 93.55 mW | 18.07 mW | 19.18 mW |
| journal, 1 GHz | 140.33 mW | 175.42 mW | 130.92 mW | 25.4% | 109.71 mW | 21.21 mW | 22.52 mW |

At the top the macros count the four banks with their own runs' power. Every configuration was
signed off with `--record` on the candidate (all ten in R31, the bank's again with R29's
figures), each own check passed and both rehearsals ran on the new base:

| Configuration | 850 MHz | 1 GHz |
|---|---|---|
| journal_bank | SIGNOFF PASS | SIGNOFF PASS |
| journal | SIGNOFF PASS | SIGNOFF PASS |
| rehearsal_revision | SIGNOFF PASS | SIGNOFF PASS |
| rehearsal_bank | SIGNOFF PASS | SIGNOFF PASS |
| rehearsal_bank_top | SIGNOFF PASS | SIGNOFF PASS |

The candidate's base digests are in `runs/base_layout.sha256`. Release 3.0 is one run of
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of main, which must give these
digests again. Release 2.1 builds from its own commit: check out 25e3d92 and run the same
command. Its digests are kept in the release 2.1 record and in the R29 record.

### Release 2.1

Release 2.1 ships both speed grades, each signed off at both levels under the release bars, on
the layout of release 2.0. R27 is one run of `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of 25e3d92. Its base files equal the 2.0 digests, so no mask changed:

| Level | 850 MHz grade | 1 GHz grade |
|---|---|---|
| journal_bank | SIGNOFF PASS | SIGNOFF PASS |
| journal | SIGNOFF PASS | SIGNOFF PASS |

Release 2.0 (R24, commit 9376599) had signed off the 850 MHz grade alone. Its 1 GHz grade passed
every physical check and failed one run of the locked bench. The interface's drain-run rule
asked `dr_valid` to stay high across a command boundary before the next command's first beat
could be due, and the reference model followed it. The rule now lets a run continue into the
next command once that command's first beat is due, 28 cycles after its last beat
(L_c + L_d = 9 + 19), and the model has a bound of its own for this. A sweep of 60 seeds of six
runs in both grades fails only on the random run's own reach check after the change (R26). Two
bad copies of the drain engine show that the gap and starve checks still fail.

The bank's design bench is now its bench of record on its own ports (`tb/bank_tb.sv`), and the
top's bench tests the banks in the top's sign-off. At a release sign-off counts only the design's
own bench, which caught 26 of 30 of the bank's mutants at release 2.0. The bench of record
catches 30 of 30 and reaches every line and branch. It checks the return latencies that the top
is sized on, and its workload run carries a bank's share of the traffic, which gives the bank's
power (29.7 mW, 29.9 before). Sign-off simulates the bank as its RTL inside the top, so an own
check runs the top's bench with the bank's routed netlist in its place.

Both ECO rehearsals ran on the 2.0 layout in the release run, each judged in both grades under
the release bars. The bank rehearsal's test of its change is now a patch of the bench of record.

| Rehearsal | Change | 850 MHz | 1 GHz |
|---|---|---|---|
| revision | `ID` revision 0x01 to 0x02, 4 nets | SIGNOFF PASS | SIGNOFF PASS |
| bank | `rd_ready` one cycle longer low after reset, 8 nets a copy | SIGNOFF PASS | SIGNOFF PASS |
| bank, top configuration | the changed bank in the top | SIGNOFF PASS | SIGNOFF PASS |

Neither rehearsal is released. In every run `frozen` counted no base change.

Each level has one set of constraints, which takes the grade from `GRADE` and stops without it.
Each grade has sign-off configurations of its own (`signoff/journal_1ghz.toml` and
`journal_bank_1ghz.toml`, with complete limits files of the 1 GHz figures), and these judge the
same DEF and GDS. The 850 MHz configurations still include the locked limits.

Open items:

- Global routing of the top leaves 3 gcell edges one track over before detailed routing,
  against zero (`grt-overflow-top` in `signoff/pending`), at the corner of bank 3 where the east
  arm leaves the column. Detailed routing ends with no marker. A lower reserve in the arm's
  corners made 54 edges (R28).
- The release run of release 3.0.

Release 1.1 builds from its commit: a clean clone of 732fd8e gave the released digests byte for
byte (R21). Release 1.0 (R13, commit 4be6376) was last shown to build by R13 itself. Release 2.0's
run R24 built both levels from a clean clone with the digests in `runs/base_layout.sha256`, which
R23 had written from the working build. Release 2.1's run R27 built both levels again from a clean clone and
gave the same four digests.

`INDEX_ENTRIES` is 20. The RTL was frozen at commit 06cb7ae, which followed the timing of the
top at 20 entries (R08, R09) and the arming of the RTL assertions in gate-level runs (R10). Since
then two changes have been made, each with its reason: the revision byte of `ID` comes from tie
cells behind a wrapper (commit d408fd7), so that a metal-only revision can change it, and the
SRAM wrappers gate the macro and read register clocks (commit 7658e8c) and the query pipeline
gates its later stages (commit 82d40d1), the power measures of release 3.0. The synthesis of the
top changed once more in R20 (no full adder), the RTL did not, and the 1 GHz grade left it as it
was (R22). Later RTL changes need a reason from a report, a
review finding or a failing test. The chip team's notes are in `doc/integration.rst`.

## Targets and results

Figures are measured, at SS with 5% derates and uncertainty, unless marked. Figures that rest on
the typical-only SRAM views are estimates. All come from run R27, the release run of release 2.1 on
the 2.0 layout; release 2.0's figures are in `runs/r24_release_2_0.rst`. Where a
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
| Static drop per rail, fed at the bumps | bank 0.5 / 0.3%, top 2.0 / 2.2% | 0.164% | 0.192% | 1.75% | 2.05% |
| Power (estimate) | none | 29.7 mW | 34.9 mW | 149.5 mW | 175.4 mW |
| DRC beyond a stock block's rules, LVS | none, clean | none, clean | same | none, clean | same |
| Global-route overflow before detailed routing | 0 | 0 | same | 4 edges (open) | same |
| Ingress and drain rate (workload) | at least 99.5% | n/a (the top's bench) | n/a | 100.00% | 100.00% |
| Answer latency of a query | within 5 cycles | n/a | n/a | exactly 5 (bench) | exactly 5 (bench) |
| Cells at synthesis | ceiling 48,000 and 34,000, bar 1.5 times | 7,314 | same | 37,916 | same |
| Die area (goal) | 12,411 and 74,650 um2 | 12,410 um2 | same | 74,650 um2 | same |
| Coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 99.4%, 99.0% | 99.1%, 98.5% |
| Mutants caught, all and control, by the design's own bench as at a release | 85% and 70% | 100%, 100% | 100%, 100% | 93.3%, 90.0% | 93.3%, 90.0% |
| Bench and gate-level runs | every run passes | 3 of 3 (bench of record) | 3 of 3 | 12 of 12 | 12 of 12 |
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS |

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
each. Power is 29.7 mW a bank and 149.5 mW for the whole block at 850 MHz, and 34.9 and 175.4 mW
at 1 GHz, estimates on the SRAMs' typical-only views.

The die is 345.6 x 216 um and a bank 124.902 x 99.36 um. The sizes and the outline are derived in
the specification (`doc/plan.rst`), and so are the 1 GHz grade's figures (Speed grades). All
levels hold 67,087 cells after placement and routing, against about 113,000 in the customer's
estimate. The five worst setup and hold paths of each level in each grade are in the R27 record.

## Known weaknesses

What is met but with little room, and what the checks leave unseen. Records are in `runs/`.

- The drain-run rule gives the next command's first beat 28 cycles from its last beat, for the
  specification's L_c of 9 cycles, where the design commits in 6 or 7. A gap in `dr_valid` of up
  to 3 cycles at a command boundary is therefore not seen, and the locked bench's gap check allows
  one cycle more than the interface note (R26).
- A first drain beat from an idle drain can come up to 5 cycles after its due edge, and L_d
  reach 24 cycles, when a command that ends with a framing error in its first one or two beats
  closes in the 28 cycles after the last beat (interface note, Drain). The bench keeps its L_d
  bound at 19, the figure on which the specification's ring margin of 928 cycles rests (57
  slots, 912 cycles, at L_d 24), so a run that measured L_d on such a command would fail. The
  configured runs measure 19 at most (R31).
- The locked bench's `random` run reaches every kind of answer at 49 of 60 seeds in each grade.
  At the other 11 it sees no discard and fails its own reach check. The configured seeds 1 and 2
  are among the 49 (R26).
- On the 3.0 candidate (R31), top hold +6.3 ps at FF on an input port path (`in_lba` into the
  ingress skid) and bank hold +10.1 ps at FF on scan paths, against margins of 5 and 10 ps;
  flat timing reads top hold +1.3 ps on the same path. Top setup at SS is +113.2 ps at 850 MHz
  and +27.2 ps at 1 GHz, limited by `rq_lba` into the query register's terms; the bank's worst
  1 GHz path is `rst_n` into `rd_valid_q`, +44.0 ps. Release 2.1 had
  top hold +9.5 ps (+4.8 ps flat) and 1 GHz setup +23.5 and +53.1 ps.
- The candidate's power saving rests on the SRAM views' clock energy per edge (1.345 pJ), which
  sign-off charges at the macro's clock pin, and is an estimate. The top's worst clock slew is
  33.1 ps at typical against 60 (31.5 ps at release 2.1), at a drain FIFO register behind its
  clock gate, and the latest flat clock sink is a drain FIFO register at 510.4 ps against 600
  (550.7 ps at release 2.1).
- The SRAM ports' read bound (at most four refused cycles in a row at the header SRAM, one at
  the commit log) rests on the ports' assertion `read_wait_bound` in the bench's runs and on the
  argument in the specification (Bank partition); no proof covers it. The framing run drives
  streams of one-beat framing errors, but no directed run holds `dr_ready` low across the edge
  at which the next command falls due behind such a stream (R31).
- Three mutants of the SRAM enables change only the power and survive the benches of record: a
  bank read register loaded after writes too, way 1 enabled during the reset, and the header SRAM
  enabled in every cycle. The wrappers' own bench sees the first (the review table).
- The TT and FF Liberty models are checked against one extraction, since the kit has one set of
  extraction rules: they test the libraries, not a corner's wires. The top's models hold no full
  adder only because synthesis keeps it out; the router's model writer still drops the adder's
  internal arc (`tools/README.rst`, `make model-writer-case`).
- The ECO stages of both levels make one repair round and do not check their result against the
  hold margin; the stage reports after them do. In R23 neither found an end below its margin.
- One of the ten stop conditions of the spare-cell and revision hooks has no bad input: a
  missing master, since a database's masters can be neither removed nor renamed (`make
  hooks-bad-bank hooks-bad-top` covers the other nine).
- The bank's bench of record compares the bank in every cycle with a cycle model that follows the
  RTL, so a change within the interface's rules needs the model changed with it, as the bank
  rehearsal's bench patch does. Its traffic run reaches the earliest first beat (6 cycles after
  `rd_valid`) once, and the late drain copy of `make drain-rule-bad` shows at one seed of
  `reset_both` only (R26).
- Sign-off simulates the bank as its RTL inside the top. The top's bench on the bank's routed
  netlist is an own check (`make check-top-bench-netlist`), without delays and with each cell's
  RVT twin. Top mutant S-7 (an access held through a core reset, performed one cycle early) is
  seen by no port or register (the review table).
- The hold select and the compare rest on derived bounds (live slots within 128, an entry
  within 190 sectors) that are not proved. Sign-off's `rtl` check rests on random runs for 3
  compare points at the top and, since the 1 GHz synthesis, for 160 of the bank's 6,415 (the
  read CRC registers). The index model runs at 235 s of its 5-minute budget.
- Departures written in the specification: `in_tready` can drop for a few cycles after short
  framing-error commands, and the drain FIFO sits in the column.
- Global routing of the top leaves 3 gcell edges one track over on the candidate, 4 at release 2.1
  (open item `grt-overflow-top`).

## Building

| Command | Does |
|---|---|
| `make test` | the landing checks (below), about 16 minutes on 15 cores (15 min 35 s at R26) |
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
| `make wrapper-bench`, `make wrapper-bench-bad` | the SRAM wrappers' own bench (`tests/cases/sram_wrapper_tb.sv`: rdata only after a read, the macro clocked only with `ce` or `scan_en`) on both wrappers, and on two copies of both that reload rdata after a write and clock the macro in every cycle |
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
bump array, the bank's bench of record with its two bad inputs, its rehearsal copy on the
patched and on the base RTL, the drain-run rule on the base RTL and two bad drain copies in both
grades, and the top's bench on a bad bank netlist. Build products go to `build/`.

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
