Atomic-write journal: specification
===================================

The journal sits between the SAS front end and the NVMe back end of the
bridge controller. It takes atomic writes from the SAS side, stages every
sector in a 64 KiB ring held by four bank partitions, commits a command
once all of its sectors have landed, and drains committed sectors to the
NVMe side in ring order. Host reads are checked against the open commands,
so that no read sees a half-written command. The block is closed on ASAP7
at 850 MHz (SS, 0.63 V, 100 C) under the product's manufacturability rules.

The ports, registers, memory formats and every outcome that a testbench
checks are in "Journal ports and registers". This note gives the
internals, the sizes and the physical plan, and derives the figures that
those rules rest on. It follows "Atomic-write journal: architecture plan"
with the changes of "Design review of the architecture plan" and of the
later review cases R2-1 to R2-3 (see the review table).


Data flow
---------

A command arrives on the 256-bit ingress as 16 beats per sector with its
tag, start LBA and count (1 to 64) on the first beat.

#. The ingress registers the port, checks the framing and, at the first
   beat of each sector, takes the next ring slot s. The sector's beats go
   on the write bus to bank s mod 4. At the command's first beat it also
   allocates an index entry and a sequence number, and the header writer
   stores the command header.
#. The bank writes the beats into its two SRAM ways, computes CRC-32C on
   the fly and reports ``{slot, crc}`` after beat 15 is in the SRAM. The
   header writer stores the sector record (CRC, sector LBA, tag,
   sequence).
#. When the last sector of the command has reported, the commit unit
   appends a commit record and marks the index entry committed. Commands
   commit in ring order, because every bank lands its sectors in order and
   the slots of a command are consecutive.
#. The drain reads the commit log in order, requests each sector from its
   bank against credit, re-checks the CRC against the stored one and sends
   the beats out through the drain FIFO. A sector is *sent* when its last
   beat leaves the port. Its slot is freed in ring order once it is sent
   and no serve still has to read it.
#. A read query is compared with the index. A committed match is served
   from the ring on the serve port, an uncommitted one is stalled, and no
   match is a miss.

Both streams run at one 256-bit beat per cycle: 256 bits x 850 MHz =
27.2 GB/s, or one 512-byte sector every 16 cycles.

Top units
~~~~~~~~~

===================  ============================================================================
Unit                 Job
===================  ============================================================================
ingress              port registers, two-beat skid, framing check, slot taking, write bus
ring                 head, send and tail pointers (8 bits with the wrap bit), free in ring order
header writer        command headers and sector records in the header SRAM
commit               CRC reports of the four banks, commit records, index commit
drain                commit log reader, sector requests, credit, CRC compare, drain FIFO, skip of
                     discarded commands
index                ``INDEX_ENTRIES`` entries, overflow filter, query pipeline (``journal_query``)
read port            answer stage, serve queue, serve requests, serve CRC compare, serve mux
registers            register file, counters, error flags, indirect SRAM reads
register bridge      ``clk_reg`` front end and its crossings
===================  ============================================================================

The units talk through registered one-cycle pulses. The index takes
allocation, commit, shrink and done pulses, and all four can arrive in the
same cycle. The commit record and every index pulse carry the entry number
and the sequence number, so an update for a command that has lost its
entry is recognized.

Query pipeline
~~~~~~~~~~~~~~

The answer must leave exactly 5 cycles after the query. The pipeline has
five registered stages. The stage table of the interface note gives the
outcome of every update in every stage. The hardware per stage is:

#. Query register (edge 0). ``rq_*`` are registered.
#. Compare (edge 1). The registered query is compared in one cycle with
   every valid entry for range overlap, and each entry is qualified by its
   first slot lying between the send pointer and the head, across the wrap.
   The compare also reads the overflow counters of the query's two blocks
   and registers the hit vector, the filter result and a mask of the
   entries allocated after the one the allocation pointer names.
#. Select (edge 2). Entries are allocated in ring order, so the newest
   match is the highest hit below the allocation pointer, or failing that
   the highest hit at or above it. No ring distances are compared. The
   winner's committed bit, LBA, count and first slot are read from the
   live entry and registered.
#. Overlap (edge 3). The overlap of the query and the winner and the first
   slot to serve are formed. Both ranges are at most 64 sectors, so once
   they overlap the low 8 bits of the LBAs order them.
#. Answer (edge 4). The answer turns to stall if the winner was touched by
   an update taken at edges 1 to 4. Touches of edges 1 to 3 are carried as
   registered vectors, one bit per entry. The touch of the answer cycle
   itself also counts, because a slot sent at edge 4 could otherwise be
   freed before the new hold covers it. The stage then reads the serve
   room, clips the overlap and loads ``rs_*`` and the serve queue.

The compare is the critical stage: two 48-bit magnitude comparisons per
entry and the ring-position check, in one cycle. If synthesis misses this, entries move to 12 before the
pipeline changes.


Ring and index rules
--------------------

Ring
~~~~

* 128 slots of 512 bytes. Slot s lives in bank s[1:0] at local slot s[6:2].
  Ring pointers carry a wrap bit (8 bits).
* A slot is taken when its sector's first beat is accepted, so commands
  hold consecutive slots with wrap. The index entry is allocated with the
  first slot.
* A slot is sent when its last beat leaves the drain port (the index is
  shrunk or freed at that edge), and freed at the earliest in the cycle
  after. The ring frees one slot a cycle, in ring order, and never frees
  the slot of ``srv_hold_slot`` or anything after it.
* The slots of a discarded command are passed by the send pointer without
  draining, one a cycle.
* The commit record of a discarded command waits until every complete
  sector that the command handed to a bank has reported its CRC. A late
  report would otherwise be taken for the slot's next owner (ring model
  finding).
* ``in_tready`` stays high while 4 or more slots are free. At most one
  first beat can arrive in the two cycles that the flop and skid add, so
  every accepted first beat finds a slot.

Ring occupancy at full rate. The worst case is a stream of 64-sector
commands. The slot of a command's first sector is held while the whole
command arrives (64 x 16 = 1,024 cycles), while the last sector lands and
commits (L_c, at most 24 cycles), while the drain starts the sector (L_d,
from the drain FIFO table) and while the sector itself leaves (16
cycles), plus one cycle to free. With L_c + L_d about 20 cycles that is
about 1,061 cycles, or 66 slots at one slot every 16 cycles. Shorter
commands hold fewer. The ring then has 62 free slots, and the ingress may
need 3 of them before ``in_tready`` falls, which leaves a margin of about
60 slots, or about 960 cycles during which the tail can stand still before
the ingress has to wait.

Index
~~~~~

* ``INDEX_ENTRIES`` entries (12 to 20, 16 planned). An entry holds the
  command's current start LBA, current count and first slot (which advance
  as sectors are sent), its sequence number, a valid bit and a committed
  bit, and its original range (R2-1). For the original range it is enough
  to keep the blocks ``lba[11:6]`` of the first and last sector.
* Entries are reused in allocation order. If the entry to be reused is
  still valid, its command is evicted: the overflow counters of every
  block of its original range are incremented (one or two blocks).
* The done pulse of a command carries its original range. If the entry
  still holds that command (same sequence), the valid bit is cleared.
  Otherwise the command was evicted and the counters of its original
  blocks are decremented. An eviction and the done of the same command at
  the same edge change no counter.
* The overflow counters are 8 bits wide: at most 128 commands are live,
  because each holds at least one slot.
* Sequence numbers are 8 bits wide. An evicted command cannot meet its own
  sequence number again in its old entry, because that would take 256
  allocations while it is still live, and at most 128 commands are live.
* A stale entry can never match after the pointers wrap, because the valid
  bit clears when the last sector is sent or the command is discarded
  (DR-2). The ring-position check is kept as a second guard.

Serve queue and hold
~~~~~~~~~~~~~~~~~~~~

* ``SERVE_LIMIT`` is 24 sectors queued or active (R2-3). The queue has 24
  entries, so the sector count is the only limit.
* A committed match whose overlap exceeds the room is clipped to the room,
  and the answer is stall only when no room is left (R2-2).
* ``srv_hold_slot`` is the oldest slot that any queued or active serve has
  still to read. A slot's hold ends with its last returned beat, not with
  its request (ring model finding). A serve answered at edge 4 holds from
  the cycle after edge 4.
* Sent sectors no longer match, so a new serve never places a hold on a
  sent slot. Every hold therefore ends within one serve's bound below.

Serve hold bound. The bank read port gives one beat a cycle to the drain
and serve streams together, and the drain wins. At full rate the drain
reads from bank j for 16 cycles in every 64. The worst case is 24
single-sector serves whose slots alternate between two banks two apart
(banks 1 and 3, say), with each request arriving just as the drain enters
that bank:

* serve sector 1 in bank 1 waits 16 cycles while the drain reads bank 1,
  then reads for 16 cycles while the drain reads bank 2;
* the drain is now in bank 3, where serve sector 2 lies, and the pattern
  repeats.

Each sector takes 32 cycles, and the last of 24 ends after
24 x 32 = 768 cycles. A drain visit that lands in the middle of a serve
sector adds the one-cycle way slip, at most 24 cycles in all, and the
first request and return add about 8, so every served sector ends within
about 800 cycles of its answer (the interface note states 850). This is
below the ring margin of about 960 cycles, so reads never slow the
writes. With the architecture plan's limit of 32 sectors the same pattern
takes 32 x 32 = 1,024 cycles, longer than the margin.


Bank partition
--------------

Each bank (``journal_bank``, instances ``u_bank0`` to ``u_bank3``) holds 32
slots in four ``fakeram_256x128`` macros (16 KiB).

* Ways. SRAMs 0 and 1 form way 0 (low and high 128 bits of a beat), SRAMs
  2 and 3 way 1. Beat b of local slot k is in way b[0] at address
  {k, b[3:1]}.
* Parity. A cycle-parity flop, cleared by the reset and toggled every
  cycle, gives the write way (parity) and the read way (the other). Writes
  and reads never meet on a way, and a macro does at most one access a
  cycle. A write waits at most one cycle for its way, so a two-beat write
  skid keeps one beat a cycle. The banks leave reset at the same edge, so
  parity is the same in all four.
* Write CRC. One CRC-32C engine, 256 bits a cycle, reports
  ``cr_valid/cr_slot/cr_crc`` after beat 15 is written.
* Streams. The drain and serve streams share the read slot. Each holds
  one active and one pending sector. The drain wins every cycle in which
  it has a pending beat, credit and the right parity. The serve stream
  takes the rest. Each stream keeps its own read CRC. At most one beat
  returns a cycle, so one XOR network serves both streams, with a CRC
  register per stream.
* Credit. Each ``rd_credit`` cycle gives the drain stream one beat. A
  stream held for one cycle resumes two cycles later (the way slip), so
  the drain FIFO covers the credit round trip plus one beat (DR-8).

SRAM accesses per 16 cycles at full rate:

==========================  ====================================  ===========================
Memory                      While the bank takes or drains a      Average over 64 cycles
                            sector
==========================  ====================================  ===========================
each bank way (2 macros)    8 writes and 8 reads                  2 writes, 2 reads, plus
                                                                  serve reads
header SRAM                 about 2 writes (command header,       same
                            sector record), 2 reads (drain,
                            serve)
commit log                  under 1 write, under 1 read           same
==========================  ====================================  ===========================

The header SRAM is single-ported. Writes take priority, then drain reads,
serve reads and register reads, so a sector record is in the SRAM before
any read of it, and a register read waits for a free cycle.

Drain FIFO
~~~~~~~~~~

The FIFO depth is the credit round trip plus one beat for the way slip.
The latencies are fixed by the RTL and listed in the drain FIFO table.

=================================================  ==========================
Drain FIFO table                                   Cycles
=================================================  ==========================
credit flop at the top to ``rd_credit`` sampled    (from the RTL)
in the bank
``rd_credit`` sampled to the beat's read           0, or 1 with the way slip
read to ``rt_valid`` of that beat                  4
``rt_valid`` to the beat written in the FIFO       (from the RTL)
beat leaving ``dr_*`` to the credit flop           (from the RTL)
credit round trip R                                (sum of the above)
way slip                                           1
FIFO depth, at least R + 1                         9 (``FIFO_DEPTH``)
write beat at the bank pin to ``cr_valid``         (from the RTL)
``rd_valid`` to the first ``rt_valid``             (from the RTL)
commit to the first drain beat offered (L_d)       (from the RTL)
=================================================  ==========================

The FIFO holds 9 beats of 258 bits, with tag, LBA and stored CRC in a
four-deep sector queue beside it, about 2,500 flops in all.


Clocks and crossings
--------------------

=============  ============  ==========  ================================================
Clock          func          shift       Drives
=============  ============  ==========  ================================================
``clk``        1.176 ns      10 ns       everything except the register front end, banks
                                         included
``clk_reg``    10 ns         10 ns       the register front end
=============  ============  ==========  ================================================

The clocks are asynchronous. The crossings are:

=========================  ==================  ==============================================
Signal                     Direction           Method
=========================  ==================  ==============================================
``rst_n``                  port to ``clk``     two-flop reset synchronizer
``rst_reg_n``              port to clk_reg     two-flop reset synchronizer
request level              clk_reg to clk      two-flop synchronizer
access fields (41 bits)    clk_reg to clk      held from one ``clk_reg`` cycle before the
                                               level rises until the level falls
acknowledge level          clk to clk_reg      two-flop synchronizer
read data (32 bits)        clk to clk_reg      held from one ``clk`` cycle before the
                                               acknowledge rises, not reset
synchronized core reset    clk to clk_reg      two-flop synchronizer (``core_alive``)
interrupt level            clk to clk_reg      two-flop synchronizer
=========================  ==================  ==============================================

The two buses are qualified by a synchronized level and are stable for
at least one source cycle before it can be seen. They take a datapath-only
maximum delay of 5 ns instead of a false path, so that a long route is
still caught.


Resets
------

Resets are synchronous. Control flops have a reset, and datapath
registers qualified by a reset valid bit have none (DR-15). Every clock
gate is forced on by its domain's reset, so gated flops see the reset
(DR-12). The top hands the banks a registered copy of the synchronized
core reset.

Core reset alone clears the ring, index, serve queue, drain, registers,
counters and errors. The register front end keeps its state and finishes
or holds the access in flight as the interface note tabulates. Register
reset alone clears only the front end. The core and its traffic go on,
and a cut access is dropped. Both together clear everything, and an
access in flight is dropped.

Minimum length of ``rst_n``. The reset has to:

* pass the synchronizer and reach the banks (2 + 1 ``clk`` cycles) and
  clear every control flop (1 cycle). The query pipeline, the drain FIFO
  and the SRAM wrapper pipelines are emptied by their valid bits at that
  same edge;
* reach the front end through ``core_alive`` (at most 3 ``clk_reg``
  edges) and let it act on it (1 edge), so 4 ``clk_reg`` cycles, 40 ns;
* let the front end's lowered request level reach the core (3 ``clk``
  cycles) before the core leaves reset, so that an access acknowledged in
  the first edges of the reset is not performed again.

The last two make the longest path: 2 ``clk`` cycles to assert the core
reset, 40 ns to the front end and 3 ``clk`` cycles back, about 46 ns or 39
``clk`` cycles at 1.176 ns. We specify 48 ``clk`` cycles (56 ns), which
leaves one more ``clk_reg`` edge for a synchronizer that resolves late, and
at least 4 ``clk_reg`` cycles, whichever is longer. The second term decides
when ``clk`` runs slower, as in shift mode.

Minimum length of ``rst_reg_n``: 2 edges through its synchronizer and 2
more edges in which the front end is held, which flush the acknowledge
synchronizer after the request level has dropped (the core drops its
acknowledge within 4 ``clk`` cycles). That is 4 ``clk_reg`` cycles.


Scan and modes
--------------

Modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` held
at 1), both timed at SS and FF with 5% OCV and 35 ps setup and 8 ps hold
uncertainty. Clock gates take ``scan_en`` on their test enable. Scan is full
scan, stitched in synthesis, with at most 400 flops per chain and one clock
domain per chain. Bank chains run straight to top ports: ``scan_in`` and
``scan_out`` bits [8i+7:8i] belong to bank i and bits [47:32] to the top.
The scan ports take 2 ns of the 10 ns shift cycle on each side.

Chain counts follow from the flop counts, which are estimates until the
first synthesis:

========================  =========  ============  ===========  ======================
Domain                    Flops      Chains        Ports        Flops per chain
                          (est.)     needed        available
========================  =========  ============  ===========  ======================
bank ``clk`` (each)       2,100      6             8            about 265 on 8 chains
top ``clk``               8,800      22            15           about 590 on 15 chains
top ``clk_reg``           90         1             1            90
========================  =========  ============  ===========  ======================

The bank estimate counts the input registers (275), write skid (532),
SRAM wrapper registers (512), return and report outputs (329), CRC and
stream state. The top estimate counts the ingress registers and skid
(about 660), write bus (270), drain FIFO and sector queue (about 2,500,
with margin to 3,200), drain and serve
mux outputs (560), index (16 x 85 = 1,360), overflow counters (512), query
pipeline (500), serve queue (24 x 21 = 504), registers and counters (about
650) and ring, commit and SRAM wrapper state. The top's own 16 ports
cannot keep its chains at 400 flops if synthesis confirms this count: 23
top chains would be needed. The top's share of ``scan_in`` and
``scan_out`` then has to grow before the pin order is frozen.


Area and floorplan
------------------

Sizes
~~~~~

We plan with 0.10 um2 per placed cell, an estimate to be replaced by the
first synthesis.

=================  ===========  ===========================  ===============================
Level              Cells        Macros                       Area
=================  ===========  ===========================  ===============================
bank (each)        24,000       4 x 256x128 (4 x 1,404 um2)  2,400 + 5,618 = 8,018 um2;
                                                             at 54%, 14,850 um2
top own logic      17,000       256x128 + 256x64             1,700 + 1,404 + 702 = 3,806 um2
                                (1,404 + 702 um2)
whole block        113,000      18                           about 74,300 um2 die
=================  ===========  ===========================  ===============================

A bank 368 rows tall (99.36 um) and 149.6 um wide holds 14,860 um2. The
die is then 2 x 149.6 + 44 = 344 um wide (with edge margins) and
2 x 99.36 + 16.1 + margins = 216 um tall, 1.59 to 1. The cross holds the
top's 3,800 um2 at low density, because its width is set by the buses
that meet there, not by its cells.

Floorplan
~~~~~~~~~

* Die about 344 x 216 um, fixed at RTL freeze from the measured areas.
* The banks sit in the quadrants as one hardened layout with its pins on
  its east edge: ``u_bank0`` south-west R0, ``u_bank1`` south-east MY,
  ``u_bank2`` north-west MX, ``u_bank3`` north-east R180. The pins face
  the column in every orientation.
* The top owns a cross: a column 44 um wide from north to south, and two
  arms 16.1 um tall from the column to the west and east edges. The arms
  are logic regions, not plain channels (DR-9). The west arm holds the
  ingress registers, skid and write-bus registers. The east arm holds the
  drain FIFO, CRC compare and drain port registers. No plain channel is
  wider than 12 um.
* In the column, the header SRAM stands at the north end beside the
  register logic and the bridge, and the commit log at the south end
  beside the index and the read port. The drain and serve muxes sit at
  the centre, where the bank return buses arrive.
* Bank pins lie on the column edge in the half of the bank nearest the
  die's horizontal centre line, with the write and return buses within
  about 50 um of that line.
* In a bank (R0 view) the four SRAMs stand along the west edge from the
  south edge as two pairs, way 0 and way 1. The two macros of a pair face
  each other (one placed MY, since the macro pins are on its west edge)
  across a strip of about 9 um that holds their wrapper registers. The
  CRC engines and stream control sit between the SRAMs and the pins.

Pin sides follow the data flow: ingress on the west edge within the
west arm, drain on the east edge within the east arm, read query and
serve on the south edge of the column, register port, clocks, resets
and scan on the north edge of the column. The arms must be 16 um tall
for the ports: 330 ingress pins on horizontal layers within the arm have
333 M4 tracks and 187 usable M6 tracks, where a 12 um arm would leave
390 in all.

Reserved tracks and the bank height. M6 runs horizontally with a
0.064 um pitch and offset 0.016 um, so the reserved tracks repeat every
0.256 um in y. A bank placed R0 or MY keeps them aligned when its origin
is a multiple of 0.256 um. Placed MX or R180, a track at height y' in the
bank lands at Y + H - y', which needs Y + H - 0.032 to be a multiple of
0.256 um. With H = 99.36 um = 388 x 0.256 + 0.032 um, both hold for the
same origins. The south banks stand at y = 0.512 um and the north banks at
y = 115.968 um (453 x 0.256 um), which makes the arm 16.096 um tall. The
banks use no M7, so their width does not affect the reserved M7 tracks.


Clock tree
----------

The clock enters at the north end of the column. The top's trunk runs on
M7 down the column and on M6 across to the four bank clock pins near the
centre. Inside a bank the trunk runs on M5 and M6 towards the SRAMs. Leaf
routing below the trunk layers is allowed.

Insertion from the ``clk`` port to any flop or SRAM clock pin is at most
600 ps, measured flat. We split it as at most 380 ps from the bank clock
pin to any bank sink, and at most 200 ps from the port to the bank pins,
leaving 20 ps. The top's tree takes each bank's insertion from its timing
model, so that top flops that exchange data with a bank are balanced
against the bank's flops. The 16 bank SRAMs and the padded flops push the
bank tree towards its share. The bank's clock pin sits on its column edge
near the die's centre line, and the bank trunk runs from it on M6 towards
the SRAM pairs and on M5 along them.


Power
-----

The top's grid is on M8 and M9 only and is fed at the chip's bump sites on
M9, declared as power sources. It joins each bank's M6 supply pins by via
stacks. Bank grids end on M6. Supply shapes stay off the reserved tracks.

The static drop budget of 2.5% of 0.63 V is 15.75 mV, split as 2.0%
(12.6 mV) for the top and 0.5% (3.15 mV) for a bank, since the drops add.

==================  =============================  ===============  ==========
Level               Power (estimate)               Current          Budget
==================  =============================  ===============  ==========
bank                4 x 4 mW SRAM + 24 mW logic    63 mA            3.15 mV
top own             4 + 2.5 mW SRAM + 17 mW logic  37 mA
top grid, total     184 mW                         292 mA           12.6 mV
==================  =============================  ===============  ==========

The logic figures assume 1 uW per cell at 850 MHz and are replaced by the
power analysis on the workload run's activity. The SRAM figures are the
stated 4 mW per 256x128 and 2.5 mW per 256x64 macro.


Product rules
-------------

A build-time script makes a product copy of the ASAP7 platform under
build/. It:

* removes every fourth routing track on M6 and M7 (period 0.256 um);
* lists the padded masters, every flop and every cell with five or more
  signal pins, with one site (0.054 um) of padding on each side;
* sets the clock trunk layers, M5 and M6 in a bank and M6 and M7 at the
  top.

The rules only tighten the kit, so the stock decks still apply. The rules
report reads each routed database and must print three zeros: trunk wires
below their layers, cells missing their padding, and wires of any net on
reserved tracks. SLVT cells are at most 32% of the cells at each level.
Synthesis maps to RVT and LVT, and repair may use SLVT within that share.


Verification
------------

The specification and the reference model (``tb/journal_model.sv``) come
before the RTL. The top-level testbench is self-checking against the
model, written from the interface note, and tests the banks where they
stand (``dut.u_bank0``). Sign-off runs the twelve bench runs below on the
RTL and on the netlists.

===============================================  ================================================================
Run                                              Covers
===============================================  ================================================================
``+test=workload``                               64-sector opener, then ``in_tvalid`` and ``dr_ready`` high for at
                                                 least 20,000 cycles with at least a quarter one-sector commands;
                                                 ``FIGURE ingress_rate_pct``, ``drain_rate_pct`` (both 99.5 or
                                                 more, port to port) and ``stall_rate_pct``; activity for power
``+test=random +seed=1``                         random writes and reads, ``dr_ready`` random at 90%, drain never
                                                 idle while ready and committed data waits
``+test=random +seed=2 +ready=one_in_eight``     ``dr_ready`` low one cycle in eight (the way slip)
``+test=ring``                                   the 64, 1, 64 sequence with no ``in_tready`` low cycle; the ring
                                                 taken round twice with 32-sector commands and reads of drained
                                                 ranges (miss); the drain figure measured port to port
``+test=index``                                  overflow under steady one-sector writes with reads of other
                                                 blocks (miss); allocation, commit, shrink and done in every
                                                 stage of the query pipeline; overflow release by the original
                                                 range; the index model's counterexamples
``+test=serve``                                  serve holds under full-rate writes with reads of committed
                                                 ranges and of the oldest sector, alternating-bank reads; clip
                                                 to room
``+test=framing``                                early, late, zero and oversize counts, each followed by good
                                                 commands
``+test=crc``                                    ``ERROR_INJECT`` on a drained and on a served sector
``+test=registers``                              every register, clear against increment, RW1C against a new
                                                 error, indirect SRAM reads
``+test=reset_core``                             core reset alone in mid-traffic and in each phase of a register
                                                 access; an access in the first cycle after
``+test=reset_reg``                              register reset alone in each phase; an access in the first cycle
                                                 after
``+test=reset_both``                             both resets together from a random start, at the minimum lengths
===============================================  ================================================================

Models. Two Murphi models, run by ``make model`` outside CI, check the
protocol before its RTL at the smallest size at which requests collide:

* ``model/ring.m``, the ring protocol as messages: 4 slots, 2 banks,
  commands of up to 2 sectors over 2 LBAs, serve limit 2, two-deep write
  and read queues. It checks slot ownership, the data of every drained and
  served sector, commit, drain and answer order, and that the ring drains
  and holds release. It leaves out cycle timing, beats within a sector,
  credit, CRC values, the overflow filter and resets, and it takes the
  index as exact.
* ``model/index_pipeline.m``, the index and the five-stage query pipeline
  cycle by cycle, with allocation, commit, shrink and done free to arrive
  in any cycle. It checks that a serve names only committed, unsent
  sectors of the newest overlapping command, that every stall and miss is
  the one the stage table gives, and that the overflow counters return to
  zero.

Each counterexample becomes a directed case in ``+test=index`` or
``+test=serve``. Two decisions came from the ring model: the commit record
of a discarded command waits for the CRC reports of its complete sectors,
and a serve hold ends with the sector's last returned beat.

Our own scripts cover the rest:

* a scan shift simulation through every chain in mode ``shift``;
* a four-state reset check in the simulator, in which no control output
  (``in_tready``, ``dr_valid``, ``rs_valid``, ``rs_data_valid``,
  ``reg_ack``, ``reg_irq``) is unknown after the resets;
* flat timing across the hierarchy, and clock insertion measured flat;
* the SLVT share, utilization, channel widths, pin sides, macro
  orientation and scan chains, held against this note by CI's floorplan
  check;
* the rules report.

Every figure that depends on the SRAM timing rests on a typical-only model
with a 10% derate, and is an estimate: the SRAM clock-to-output and setup
in the bank's critical paths, the clock insertion to SRAM pins, the
SRAM power figures and the latencies of the drain FIFO table.


Open points
-----------

* The top's scan ports. The flop estimate needs about 23 top chains
  against 16 ports. The first synthesis decides, before the pin order is
  frozen.
* The drain FIFO table is filled from the RTL, and the ring occupancy and
  serve bound above are checked against it.
* ``INDEX_ENTRIES`` is set after the first synthesis.
