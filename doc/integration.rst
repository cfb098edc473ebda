Journal top: integration notes
==============================

The top ``journal`` is handed to the chip team as a hard block of
345.6 x 216 um on ASAP7. It holds the four hardened ``journal_bank``
copies, the header SRAM and the commit log in its column, and the logic of
the ingress, drain, index and register port around them, 18 SRAMs in all.
The core clock ``clk`` runs at SS, 0.63 V, 100 C in two speed grades of
one layout: 850 MHz (1.176 ns), the specification's, and 1 GHz (1.000 ns).

Release 2.1 is the current release. It is the layout of release 2.0,
byte for byte, signed off in both grades. The figures below come from run
R27, the release run of release 2.1 from a clean checkout, with its
sign-off runs of both levels in both grades and the hand-off views written
from its databases. Both grades have SIGNOFF PASS at both levels there
under the release bars, and every check of the views passes in both
grades. Where a figure differs by grade, both are given. Figures that rest
on the SRAMs' typical-only views are marked as estimates. Release 2.0 (R24)
signed off the 850 MHz grade alone, and release 1.1 (R20) had another
layout; their figures are in their release records. Figures marked R24
are of the same layout, and R27 gave each of them again.

Release 2.1 has a defect in the drain's timing: the header SRAM and the
commit log grant reads only in cycles without a write, so a stream of
one-beat framing-error commands holds the drain's reads, the serve's
stored-CRC read and ``MEM_READ`` for as long as the stream lasts. Data,
order and CRC stay right, but ``dr_valid`` can stay low while committed
data waits. The release 3.0 candidate mends it.

Release 3.0 is in preparation on a new layout of both levels with the
same outline, pins, grid and constraints, and its release run has not
been made. Each SRAM's clock is gated off in cycles without an access,
and so are the later stages of the query pipeline, which moves the
block's power, drop and clock arrivals, and a read that a write refuses
takes its SRAM within four cycles. The views and figures of these notes
stay those of release 2.1 until release 3.0 is made. The candidate's
figures (R31), for planning only:

==========================  ====================  ====================
Figure, candidate (R31)     850 MHz               1 GHz
==========================  ====================  ====================
power of the block          111.6 mW (estimate)   130.9 mW (estimate)
static drop, worst rail     1.27% (8.9 mV)        1.49% (10.4 mV)
mean arrival at the top's   445 ps at SS          same
registers
flat insertion, latest      510.4 ps at SS        same
sink
==========================  ====================  ====================


Outline and placement
---------------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left
corner of the outline.

* The block is placed in R0 (N) only. The pin sides are fixed by the
  neighbours: the SAS ingress on the west edge, the NVMe drain on the east
  edge, the host read port on the south edge, and the register port,
  clocks, resets and scan on the north edge.
* The origin must lie on a multiple of 0.256 um in x and y. The chip's M6
  and M7 tracks (offset 0.016 um, pitch 0.064 um) then fall on the block's
  own tracks, and the block's reserved tracks keep the phase of
  0.016 um + k x 0.256 um that the product rules give every level.
  Mirrored placements are not allowed, because 216 um is not a multiple of
  0.256 um and a flip in y would move the reserved M6 tracks off that
  phase.
* Chip cells keep a halo of 1 um from the outline, the same halo that the
  top keeps round its own banks and SRAMs. The block's rows run to its
  outline.
* The pin bands of the west and east edges (y = 99.9 to 115.9 um) are
  reached on M4 and M6 and those of the north and south edges on M5 (and
  M7 for ``clk``). Chip power straps on those layers must stay clear of
  the bands.

The abstract obstructs the layers as follows.

=========  ==========================================================================
Layer      Obstruction in the abstract
=========  ==========================================================================
M1 to M3   the whole outline
M4, M5     the whole outline less each pin and one spacing round it
M6, M7     the whole outline less the pins and a slot of 0.096 um on every reserved
           track (one 0.032 um wire and its spacing on both sides)
V7         the cuts of the grid's via stacks, which stand between reserved M7 tracks
M8         the block's M8 straps and patches
M9         the block's M9 straps that are not supply pins
=========  ==========================================================================


Pins
----

The block has 1,261 signal pins and the two supply pins. Every signal pin
lies on the outline with its own shape, one pin to a shape. The positions
below are those of the R24 database, the same as in release 1.1. The pin order
file (``journal_pins.csv``) lists every pin with its side, its position
along the side in um and its layer. Sides run clockwise from the west, and
each side is listed from its low end (from the south on the west and east
edges, from the west on the north and south edges). The file is generated
from the routed database by the hand-off and is refreshed with it.

======  ====================================  =====  ===================  ==========
Side    Interface                             Pins   Span (um)            Layers
======  ====================================  =====  ===================  ==========
west    ingress (``in_*``)                    330    99.920 to 115.884    M4, M6
north   register port, clocks, resets, scan   209    125.484 to 219.852   M5, M7
east    drain (``dr_*``)                      325    99.920 to 115.884    M4, M6
south   read query and answer (``rq_*``,      397    125.484 to 219.948   M5
        ``rs_*``)
======  ====================================  =====  ===================  ==========

On the north edge the pins follow each other as the register port
(``reg_ack`` to ``reg_write``), ``clk_reg``, ``rst_reg_n``, ``clk`` at
x = 172.880 um on M7, ``rst_n``, ``scan_en``, ``scan_in[63:0]`` and
``scan_out[63:0]``. On the south edge the query ports come first and the
answer and serve ports after them.


Routing layers
--------------

The block routes its signals on M1 to M7 over the whole outline and keeps
M8 and M9 for its power grid. No signal of the block uses M8 or M9.

One track in four on M6 and M7 is left empty for the chip's own routing.
The reserved lines lie at y = 0.016 + k x 0.256 um on M6 (horizontal, 844
lines) and at x = 0.016 + k x 0.256 um on M7 (vertical, 1,350 lines),
counted from the block's origin. The rules report of the top finds no wire
and no supply shape on them. The chip may route across the block on these
tracks and on M8 and M9 between the block's straps.

Note that the abstract obstructs no cut layer other than V7. A chip via
between M6 and M7 where two reserved tracks cross must keep the V6 cut
spacing to the block's own V6 cuts on the neighbouring tracks, which the
abstract does not show.


Power
-----

The grid of the top runs on M8 and M9 and joins each bank's M6 supply pins
through via stacks. ``VDD`` and ``VSS`` are M9 pins of straps 3.0 um wide
that run the full height of the block and alternate every 4.096 um, so
each net has a strap every 8.192 um, starting with ``VSS`` at the west edge.
M8 is a mesh over the whole block, banks and SRAMs included.

We assume the chip feeds the block at its bump array on M9. The array has
a pitch of 43.2 um with 16 um pads, 8 columns by 5 rows from (21.6, 21.6)
um, and ``VDD`` sits where column plus row is even. Each pad feeds every
strap of its net under it, at the pad's centre and 2 and 6 um to either
side. The chip team must confirm this array, since the drop below is
computed for it alone.

The static drop budget of the block is 2.5% per rail, counted from the
bump sites and judged at the power corner's 0.7 V. The top takes 2.0%
(14.0 mV) and each bank 0.5% (3.5 mV), because the drops of the two levels
add. The drop of the
chip's own grid, package and bumps up to the bump sites is the chip's
share and is not part of this budget.

In the 1 GHz grade the SRAMs' assumed power scales with the clock, and
the split is 2.2% (15.4 mV) for the top and 0.3% (2.1 mV) for each bank.

==========================  ====================  ====================  ======
Figure                      850 MHz               1 GHz                 Run
==========================  ====================  ====================  ======
power of the block          149.5 mW (estimate)   175.4 mW (estimate)   R27
SRAMs, banks included       130.3 mW (estimate)   152.9 mW (estimate)   R27
static drop, ``VDD``        1.73% (12.1 mV)       2.03% (14.2 mV)       R27
static drop, ``VSS``        1.75% (12.2 mV)       2.05% (14.4 mV)       R27
static drop, a bank         0.164%                0.192%                R27
==========================  ====================  ====================  ======


Clocks
------

``clk`` enters on the north edge and drives everything but the register
front end, banks included. The port budgets count from the mean clock
arrival at the top's own registers, so the neighbours that exchange data
with the block (the SAS ingress on the west edge and the NVMe drain on
the east edge) should balance their flops against that arrival.

=================================================  ==========  ==========  ==========  ======
Insertion from the ``clk`` pin                     SS          TT          FF          Run
=================================================  ==========  ==========  ==========  ======
mean arrival at the top's registers                449.8 ps    317.9 ps    243.1 ps    R24
model, earliest sink (a bank's flops)              370.3 ps    263.5 ps    202.8 ps    R24
model, latest sink (an SRAM, estimate)             492.3 ps    347.6 ps    265.2 ps    R24
flat, latest sink in the banks and the top         550.7 ps                292.0 ps    R24
=================================================  ==========  ==========  ==========  ======

The model figures are the clock tree paths of the Liberty views at a port
slew of 0, without derates. The sign-off figures are derated by 5% each
way and count the delay of the driving buffer on the clock pin. The limit
on the flat insertion is 600 ps in both grades. The mean arrivals come
from ``make clock-arrival``, one corner a session on sign-off's
parasitics. Insertion does not depend on the grade.

``clk_reg`` is the 10 ns register port clock and is asynchronous to
``clk``. Its tree reaches only the register front end, with an insertion
of 66.8 to 82.6 ps at SS (R24 model, rise and fall) and a mean arrival of
96.7 ps at SS and 50.2 ps at FF (R24). No path between the two clocks needs balancing
at the chip, because every crossing passes a synchronizer and is bounded
inside the block.


Port budgets
------------

The budgets are the external share of the cycle, counted from the mean
clock arrival of the port's clock. Minimum input and output delays are 0.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded
with 4 fF. These are the numbers of the top's constraints, which sign-off
reads, and they follow "Journal ports and registers", section Port
budgets.

The block has two speed grades on one layout: 850 MHz (``clk`` 1.176 ns)
and 1 GHz (``clk`` 1.000 ns). The 1 GHz budgets keep the 850 MHz shares
of the period. Input and output delays are the same where one figure is
given.

======================================  =====  =======  ===========  ===========
Ports                                   Mode   Clock    850 MHz      1 GHz
======================================  =====  =======  ===========  ===========
``in_*``, ``in_tready``                 func   clk      530 ps       450 ps
``dr_ready``, ``dr_*``                  func   clk      470 ps       400 ps
``rq_*`` (inputs)                       func   clk      590 ps       500 ps
``rs_*`` (outputs)                      func   clk      590 ps       500 ps
``reg_*``                               any    clk_reg  4 ns         4 ns
``scan_in[62:0]``, ``scan_out[62:0]``   func   clk      470 ps       400 ps
``scan_in[62:0]``, ``scan_out[62:0]``   shift  clk      4 ns         4 ns
``scan_in[63]``, ``scan_out[63]``       any    clk_reg  4 ns         4 ns
``rst_n``, ``rst_reg_n``                any    async    bound        bound
``scan_en``                             any    static   none         none
======================================  =====  =======  ===========  ===========

The reset pins carry no budget. Their path to the first synchronizer
stage is bounded to one core period instead, 1,176 ps or 1,000 ps
(section Resets). The scan budgets are 40% of the period of the chain's
clock. The constraints take the grade from the variable ``GRADE``
(``850mhz`` or ``1ghz``) and stop when it is unset.

In mode ``func`` the constraints hold ``scan_en`` at 0, and in ``shift`` at
1. The worst slacks of the routed top (R24):

==================  ===========  ===========
Slack               850 MHz      1 GHz
==================  ===========  ===========
setup, SS, func     +109.5 ps    +23.5 ps
setup, SS, shift    +0.91 ns     +0.74 ns
hold, FF            +9.5 ps      +9.5 ps
==================  ===========  ===========


Resets
------

Both resets are active low and asynchronous at the pins, and each passes a
two-flop synchronizer in its own clock. Either can be asserted alone at any
time, or both together. The minimum lengths are derived in "Atomic-write
journal: specification", section Resets.

=============  ========================================================  ==========================
Reset          Minimum low time                                          Clears
=============  ========================================================  ==========================
``rst_n``      48 ``clk`` cycles (56 ns, or 48 ns at 1 GHz) and 4          the core, banks included
               ``clk_reg`` cycles (40 ns), whichever is longer
``rst_reg_n``  4 ``clk_reg`` cycles (40 ns)                              the register front end
=============  ========================================================  ==========================

In shift mode ``clk`` runs at 10 ns, so 48 ``clk`` cycles are 480 ns there.
The path from each reset pin to its first synchronizer stage is bounded to
one core period (1,176 ps, or 1,000 ps in the 1 GHz grade) without clock
latency and has no hold check. The Liberty models
cannot hold such a bound, so their arcs on ``rst_n`` and ``rst_reg_n``
differ from the routed timing (section Views). The chip must time the two
reset pins with the bound of the constraints, not with the model's arc.


Scan
----

Scan is full scan with one clock domain to a chain. The chain lengths
below are those stitched in R24, the same as in release 1.1. The shift clock is
``clk`` at 10 ns for the 63 chains on ``clk`` and ``clk_reg`` at 10 ns for
chain 63. Shift runs with ``scan_en`` held at 1 by the tester.

=========  ========  ===================================  ======  ==============
Bits       Clock     Chains                               Count   Flops a chain
=========  ========  ===================================  ======  ==============
[7:0]      clk       ``u_bank0``, straight to its pins    8       231 to 232
[15:8]     clk       ``u_bank1``                          8       231 to 232
[23:16]    clk       ``u_bank2``                          8       231 to 232
[31:24]    clk       ``u_bank3``                          8       231 to 232
[62:32]    clk       the top's own logic                  31      342, 321 on the last
[63]       clk_reg   the register front end               1       65
=========  ========  ===================================  ======  ==============

The scan shift simulation passes all 64 chains through the routed netlists
of the top and the bank copies (R24).


Views
-----

``make handoff`` writes the views from the routed top, the routed bank and
sign-off's parasitics, and ends with the checks of the views. The Liberty
models are written one corner and one mode a session, from the
constraints without driving cells, and each reads sign-off's SPEF of its
corner.

===============================  =========================  ==========================================
View                             Corners and modes          Files
===============================  =========================  ==========================================
GDS, banks and SRAMs merged      one                        ``journal.gds``
LEF abstract                     one                        ``journal.lef``
Liberty timing model             SS, TT, FF; func, shift    ``journal_SS_func.lib`` and the like
Verilog netlist, all ports       one                        ``journal.v``
parasitics                       SS, TT, FF                 ``journal_SS.spef``, ``_TT``, ``_FF``
constraints                      each grade; func, shift    ``journal_850mhz_func.sdc``, ``journal_1ghz_shift.sdc``
                                                            and the like
pin order                        one                        ``journal_pins.csv``
rules reports                    bank and top               ``rules_bank.rpt``, ``rules_top.rpt``
===============================  =========================  ==========================================

Notes on the views:

* The two modes give the same arcs to within 0.01 ps, because the case
  analysis on ``scan_en`` removes no check of the scan flops. Both models
  are handed over.
* One set of models serves both grades. A model holds the layout's arcs,
  which no grade changes: the SS func model written in each grade from
  the same database is the same file but for its name (R23). The
  constraints differ by grade, and the Liberty checks judge the models in
  each grade. Time the 850 MHz grade with ``journal_850mhz_*.sdc`` and the
  1 GHz grade with ``journal_1ghz_*.sdc``; the bank views likewise serve
  both (the bank's slow view written in each grade is the same file).
* The kit gives one set of extraction rules, so the three SPEF files are
  one extraction and the corners differ by their cell libraries alone.
* The SRAMs have typical views only, with a 10% derate each way. Timing
  inside the block that passes an SRAM, and the insertion at an SRAM
  clock pin, are estimates.
* The SRAM cells in the GDS are empty, because the kit gives the SRAMs as
  abstracts without layout. The chip team merges the memory layout from
  its own source or keeps them as black boxes.
* The models leave out path exceptions given with ``-to`` or ``-through``.
  The top's exceptions of that kind are the bounds of its clock crossings,
  which lie inside the block, so no port arc depends on them.
* The constraints of each mode name a register's clock pin as the
  reference of the port budgets. They are meant for timing the block with
  its netlist, not with the model.

Each view is checked once on the final databases, and each check fails on
its bad input (``make handoff-checks-bad``).

=================================  ============================================================  =======
Check                              Result on R24, each grade                                     Verdict
=================================  ============================================================  =======
GDS cells                          4 bank copies with layout, 17 + 1 SRAM cells placed (empty)   PASS
LEF read back against the DEF      1,263 pins and 1,513 shapes equal, 844 and 1,350 reserved     PASS
                                   tracks open, every M8 and M9 supply wire obstructed
pin order against the DEF          1,261 rows in order, side, position and layer                 PASS
Liberty at SS, func and shift      worst difference 0.77 ps in setup (``dr_lba[40]``), 1.02 ps   PASS
                                   in hold (``scan_out[47]``)
Liberty at TT, func and shift      worst difference 0.83 ps in setup, 0.48 ps in hold            PASS
Liberty at FF, func and shift      worst difference 0.47 ps in setup, 0.41 ps in hold            PASS
clock insertion of the models      within 0.01 ps at every corner                                PASS
rules report, top                  0 trunk pieces, 0 unpadded cells, 0 wires on reserved tracks  PASS
rules report, bank                 0 trunk pieces, 0 unpadded cells, 0 wires on reserved tracks  PASS
=================================  ============================================================  =======

The Liberty check times every data port of the model in a wrapper and of
the routed design under the same constraints, with the port budgets
counted from the clock edge at the port, and compares the slacks with a
tolerance of 5 ps. The reset pins are not judged, for the reason given in
section Resets (at SS the model's setup slack on them is 380.9 ps and
63.8 ps above the routed timing's, in both grades). The router's model writer leaves out an internal arc of the full
adder (``CON`` to ``SN`` of ``FAx1``), as ``tools/README.rst`` describes,
which made the SS model of R18 5.15 ps optimistic on ``rq_lba[3]``. The
top's synthesis therefore keeps the full adder out, and the models of R24
agree with the routed block within 1.02 ps at every corner in both grades. A later
release that lets the adder back into the top would need another model
writer; OpenSTA's keeps the arc but leaves the banks' own clock trees out
of the models' clock insertion (``make model-writer-case``, R19).


Metal-only changes
------------------

Release 2.1, on the 2.0 layout, can take a change after the base layers are frozen. Spare
cell groups stand at both levels, 16 in each bank copy and 29 in the top's
column and arms, on a 36 um pitch derived in the specification (section
Spare cells). Each group holds an inverter, a NAND2, a NOR2, an AO22, a
buffer, an ``SDFHx1`` flop and an ICG clock gate, all RVT, with a tie cell
for their inputs. Every standard cell of the logic lies within 30 um of a
group, and within 18.2 um in a bank and 24.1 um in the top (R24). The
spare flops are clocked by ``clk`` and sit on the scan chains, and the
spare clock gates take ``scan_en`` as their test enable. The cells are
named ``spare_GROUP_KIND`` (``spare_13_flop``, for example), and ``make
checks`` lists each group's centre in ``build/checks/spares_bank.rpt`` and
``spares_top.rpt``. The groups are highlighted in the layout pictures.

A metal-only change moves connections only. It can rewire existing cells,
spare cells and the tie cells, and it cannot add, move, resize or remove a
cell. A change that needs more gates than the nearby groups hold, a
stronger driver or new timing repair therefore waits for a base-layer
release. A change inside the bank lands in all four copies, and the pins
and the outline stay as they are.

The chip team sends an RTL patch, a bench patch where the bench must see
the change, and its reason. We rebuild the base, which must equal the
released digests (below), apply the change with an edit list of
connections, and route the changed nets. We return the changed DEF and
GDS, the views of the changed level (for the bank its LEF and a Liberty
file per corner), the timing and product rules reports, and the sign-off
reports of the change, which judge the base layers as frozen.

=================================  ================================================================
Released file (R24 and R27)        SHA-256
=================================  ================================================================
bank DEF                           ``581f9b2edd73dd9096cf1d0bec00858d7b9d43a7f8d0461c1889d054adfafebf``
bank GDS                           ``76320f91174db43de695a1a9a9026cdc6d30f0cdf15618395801511cf2ec147a``
top DEF                            ``058c243a1c3b0108c88986a973afdfbac034d3f969885e6a4461164cd62a47dc``
top GDS                            ``c0ba0d55728224fe5176ec868dd07e305082fc10041c89266694b4636e0de25d``
=================================  ================================================================

The 2.0 base is a new layout of the same RTL, so its digests differ from
release 1.1's at both levels. Release 2.1 keeps it. Two rehearsals were
run on it in the release run, with the ECO stage timing the 1 GHz grade
and each rehearsal signed off in both grades under the release bars.
Neither is released.

===============================  ==================================  ============  ============  ============
Rehearsal (R27)                  Change                              Nets routed   850 MHz       1 GHz
===============================  ==================================  ============  ============  ============
revision                         ``ID`` revision 0x01 to 0x02        4             SIGNOFF PASS  SIGNOFF PASS
bank                             ``rd_ready`` one cycle longer low   8 a copy      SIGNOFF PASS  SIGNOFF PASS
                                 after reset, one spare flop and
                                 two spare AO22 a copy
bank, top configuration          the changed bank in the top         0             SIGNOFF PASS    SIGNOFF PASS
===============================  ==================================  ============  ============  ============

In every run ``frozen`` counted no cell added, removed, resized or moved,
and the rules reports stayed at zero. The bank rehearsal's bench patch
(``tests/cases/eco_bank_ready_bench.patch``) changes the bank's bench of
record beside its RTL patch, so its test counts at a release and runs at
gate level: the rehearsal catches 30 of 30 mutants and every line and
branch. A chip team's bench patch for a bank change takes the same form.
The bank rehearsal's top configurations have no frozen check, because a
bank change leaves the top's DEF as it is and sign-off does not compare a
layout with itself. The base check of the rebuilt top shows it unchanged,
and the bank's ``frozen`` judges the change.

The low byte of the ``ID`` register is the revision, driven by one tie
cell pair per bit. Each metal revision moves the byte to its next value
by tie connections alone, so software can tell two metal revisions of one
base apart. Releases 1.1 and 2.0 both read ``0x4A4E4C01``, because 2.0 is a
new base with the same RTL, not a metal revision. The two bases are told
apart by the digests of their masks, not by software.

Open items
----------

Both levels have SIGNOFF PASS in both grades. One item of the project's
own stays open in ``signoff/pending``.

=============================  =======================================================================
Item                           Figure
=============================  =======================================================================
global-route overflow, top     4 gcell edges one track over before detailed routing, in the
                               tightest area (220.0, 115.7) to (221.2, 116.9) um where the column
                               meets the corners of banks 1 and 3, where zero is the target;
                               detailed routing ends with no marker (R27; 2 in release 1.1)
=============================  =======================================================================


Index entries
-------------

The released RTL sets ``INDEX_ENTRIES`` to 20. The index holds one entry
for each open command. When an entry is reused while its command is still
open, the command moves into the overflow filter, and a query whose
blocks hold an overflow count answers stall. More entries keep more open
commands in the index, so fewer queries stall on the filter.

Each entry costs about 500 cells in the query unit. The top's own logic
synthesizes at 37,053 cells at 20 entries against 31,311 at 12 (37,881
in release 1.1 and 37,916 in release 2.0, with the revision ties and
without full adders). About 3,900 of the difference are the eight entries
and the rest the timing changes of the query unit. After routing the top
holds 52,744 cells of its own and each bank 10,068 (R24). The setting brings
the block nearer its planned size and lowers the stall rate, and it leaves
the write rate unchanged.

The workload bench measures the stall rate as the share of read answers
that are stall: 11.39% at 12 entries and 10.95% at 20, with ingress and
drain at 100.00% in both (R12, and the bench at 12 entries with the
parameter overridden).
