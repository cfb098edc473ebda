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
   every valid entry for range overlap. The compare also reads the
   overflow counters of the query's two blocks and registers the hit
   vector, the filter result, a mask of the entries allocated after the
   one the allocation pointer names, and a vector of the entries updated
   at this edge.
#. Select (edge 2). Entries are allocated in ring order, so the newest
   match is the highest hit below the allocation pointer, or failing that
   the highest hit at or above it. No ring distances are compared. The
   winner's committed bit, LBA, count and first slot are read from the
   live entry and registered.
#. Overlap (edge 3). The overlap of the query and the winner and the first
   slot to serve are formed. Both ranges are at most 64 sectors, so once
   they overlap the low 8 bits of the LBAs order them. The stage also
   registers whether the winner was touched by an update taken at edges 1
   to 3, from the vectors carried since the compare. A shrink in that
   window must give stall, because the sector just sent could otherwise be
   served and its slot freed before the hold exists (I-1).
#. Answer (edge 4). A touched winner gives stall. The stage reads the
   serve room, clips the overlap and loads ``rs_*`` and the serve queue.
   An update taken at edge 4 itself does not count. The new serve holds
   its slots from the ``rs_valid`` cycle on, and a slot sent at edge 4 is
   freed at edge 5 at the earliest, so the hold already covers it (I-4).
   Such a serve can name a sector sent at the answer edge, which the
   architecture plan's rule (stall on any change after the compare) would
   have turned into stall.

The compare is the critical stage. It avoids 48-bit magnitude
comparisons. The compare terms are formed from ``rq_*`` ahead of the query
register: bits 48:7 of the query LBA minus 63 and plus 63, the low 10 bits
of the LBA and of LBA plus count, and the two filter blocks. The query
register holds one copy of these terms for every four entries, so that no
register drives more than four entries. Each entry compares its upper LBA
bits for equality with the two bounds and then forms two independent
10-bit differences, the query LBA minus the entry end and the query end
minus the entry LBA. The entry keeps ``lba[9:0] + count`` for this, which a
shrink leaves unchanged, so it is written at allocation only. Once the
upper bits match, the entry lies within 190 sectors of the query, so the
two signs decide the overlap exactly. No ring-position check is built. The
valid bit alone keeps a stale entry from matching (DR-2), and the newest
match is found by allocation order, which gives the same winner as the
greatest ring distance. The send pointer is therefore unused by the
index.

The select is one flat priority pick over the vector of hits below the
allocation pointer followed by all hits, folded back to one bit per
entry. Each entry also keeps ``slot - lba[7:0]``, which a shrink leaves
unchanged. The overlap stage forms the overlap count, lead-in and first
slot for both orders of the range ends and lets the two sign compares
choose among them.

``dr_ready`` arrives 470 ps into the cycle (its port budget). It must
not pass ahead of the entry and block decode, so the drain engine hands the
index two done candidates rather than one pulse. One is the command on the
drain port (entry, sequence and the blocks of its first and last sector,
registered when the sector is loaded), the other is the discard, from the
waiting register or straight from the ingress. Each entry forms its next
valid bit, shrink and touched flag for both outcomes of ``sent``, and the
overflow filter decodes and counts both releases, so ``sent`` is only the
select at the flops. The rule of the done port is unchanged.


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
  the slot of ``srv_hold_slot`` or anything after it (R-2).
* The slots of a discarded command are passed by the send pointer
  without draining, all of them in one step. The tail then frees them one
  a cycle like any other slots.
* The commit record of a discarded command waits until every complete
  sector that the command handed to a bank has reported its CRC. A late
  report would otherwise be taken for the slot's next owner, which would
  then commit before its own sector has landed (R-1). A partial sector
  keeps its slot without a report.
* ``in_tready`` stays high while 4 or more slots are free. A slot is
  taken when its sector's first beat leaves the ingress skid. Commands of
  one or two beats can bring more first beats in the two cycles that the
  flop and skid add, and such a beat waits in the skid until a slot is
  freed. The ready flop is loaded from
  the skid fill, counting the offered beat as taken whenever ``in_tready``
  is high, so that ``in_tvalid`` stays out of its input logic.
* The ingress also stops while the four-entry commit queue is nearly full
  or while a sector record waits for the header SRAM, and for a cycle
  when a command header meets a read that waits for the header SRAM. In
  ordinary traffic none of these happens, but three or so framing-error
  commands of one or two beats within about 7 cycles fill the commit
  queue and lower ``in_tready`` for a few cycles. A single one can also
  lower it for a cycle, when a sector record meets its command header at
  the header SRAM, or, for a command that ends in its first beat, when
  its command header meets a waiting read. This is a departure from the
  architecture plan, which allows no such case.

Ring occupancy at full rate. The worst case is a stream of 64-sector
commands. The slot of a command's first sector is held while the whole
command arrives (64 x 16 = 1,024 cycles), while the last sector lands and
commits (L_c), while the drain starts the sector (L_d) and while the sector
itself leaves (16 cycles), plus one cycle to free. The bench measures both
latencies on every command that commits with the drain idle. L_d, from the
edge at which the commit record is written to the edge at which the first
drain beat can transfer, is 19 cycles on every such command (81 commands
of the workload and random runs, under random and one-in-eight
``dr_ready``, random reads and a command written behind each commit). L_c
is at most 7 cycles measured, and we keep the stated 9. The hold is then
1,024 + 9 + 19 + 16 + 1 = 1,069 cycles, or 67 slots at one slot every 16
cycles. The ring has 61 free slots, and the ingress may need 3 of them
before ``in_tready`` falls, which leaves a margin of 58 slots, or 928 cycles
during which the tail can stand still before the ingress has to wait. The
slot count stays at 67 for any L_c + L_d up to 31 cycles, so a drain start
a few cycles later than measured leaves the margin unchanged. With L_d at
its bound of 24 behind short framing-error commands (Other latencies) and
L_c at 9, the hold is 1,074 cycles, or 68 slots, and the margin 57 slots,
or 912 cycles. The bench fails the workload and random runs when L_d
exceeds 19 or L_c exceeds 9 cycles.

Index
~~~~~

* ``INDEX_ENTRIES`` entries, set to 20 (section Sizes). An entry holds the
  command's current start LBA, current count and first slot (which advance
  as sectors are sent), its sequence number, a valid bit and a committed
  bit, and its original range (R2-1). For the original range it is enough
  to keep the blocks ``lba[11:6]`` of the first and last sector. Eviction
  and release must both use it (I-3).
* Entries are reused in allocation order. If the entry to be reused is
  still valid, its command is evicted: the overflow counters of every
  block of its original range are incremented (one or two blocks).
* The done pulse of a command carries its original range. If the entry
  still holds that command (same sequence), the valid bit is cleared.
  Otherwise the command was evicted and the counters of its original
  blocks are decremented. An eviction and the done of the same command at
  the same edge change no counter. Counting the evicted command from the
  valid bit before the done would leave a counter that never returns to
  zero (I-2).
* The done pulse of a discarded command is sent by the ingress when it
  detects the framing error, and the entry clears a few cycles later,
  long before the drain skips the slots. Until then the entry is valid and
  uncommitted, so a query on it stalls. Afterwards a query misses or
  matches an older command, which is correct because a discarded command
  is never served and no entry names its slots. The drain and the ingress
  share the done port. The drain's pulse goes first and a discard that
  meets it waits in one register. Last sectors are sent at least 16
  cycles apart and the ingress holds back a further discard while one
  waits, so the port never needs two pulses in one cycle.
* The overflow counters are 8 bits wide: at most 128 commands are live,
  because each holds at least one slot.
* Sequence numbers are 8 bits wide. An evicted command cannot meet its own
  sequence number again in its old entry, because that would take 256
  allocations while it is still live, and at most 128 commands are live.
* A stale entry can never match after the pointers wrap, because the valid
  bit clears when the last sector is sent or the command is discarded
  (DR-2).
* Updates taken at one edge are applied in a fixed order. The allocation
  comes first and evicts a valid occupant. The commit, shrink and done
  then match their sequence number against the new occupant, and a
  mismatch is ignored, except that a done that matches no entry releases
  the overflow counters of its own original blocks. An allocation and the
  discard of that new command at one edge leave the entry cleared.

Serve queue and hold
~~~~~~~~~~~~~~~~~~~~

* ``SERVE_LIMIT`` is 24 sectors queued or active (R2-3). The queue has 24
  entries, so the sector count is the only limit.
* A committed match whose overlap exceeds the room is clipped to the room,
  and the answer is stall only when no room is left (R2-2).
* ``srv_hold_slot`` is the oldest slot that any queued or active serve has
  still to read. A slot's hold ends with its last returned beat, not with
  its request, because a bank's serve reads and writes are independent
  (R-2). A serve answered at edge 4 holds from the cycle after edge 4, the
  cycle in which ``rs_valid`` is high, and the ring's free decision in
  that cycle already sees the hold (I-4).
* The hold covers the queued sectors, the sector whose stored CRC is being
  read from the header SRAM, and the active sector until its last bank
  beat. It can last up to two cycles longer than needed.
* The hold slot is the oldest of nine candidates (seven group results, the
  serve pushed at the last edge and the serve pushed now). Every pair is
  compared at once and a one-hot select takes the oldest, the lowest input
  among equals. The compare of two slots is exact only while live slots lie
  less than 128 apart, which the ring's 128 slots guarantee.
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
below the ring margin of 928 cycles, so without discarded commands, reads
never slow the writes. With the architecture plan's limit of 32 sectors the same pattern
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
* Write. The input register and one held entry form the two-beat write
  skid. One CRC-32C engine, 256 bits a cycle, reports
  ``cr_valid/cr_slot/cr_crc`` after beat 15 is written.
* Streams. The drain and serve streams share the read slot. Each holds
  one active and up to two waiting requests. The drain wins every cycle
  in which it has a pending beat, credit and the right parity. The serve
  stream takes the rest. Each stream keeps its own read CRC. At most one
  beat returns a cycle, so one XOR network serves both streams, with a CRC
  register per stream. A bank therefore has two CRC data networks and
  three CRC states, where the architecture plan counted three engines.
* Clock gates sit on the input data, write skid, write data and
  ``rt_data`` registers, forced on by the reset, and in each SRAM wrapper
  on the macro and its read register. The internal reset is the
  ``rst_n`` pin delayed by one cycle, and only the three input valid
  flops clear on the pin itself.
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

The header SRAM is single-ported. The command header goes first, then the
sector record, then drain, serve and register reads. A sector record that
meets a command header is held for one cycle. A record is therefore in the
SRAM before any read of it. The commit log takes the append first, then
the drain read, then the register read.

No run of writes holds a read at either SRAM. A read that a write refuses
raises the port's ``read_waiting`` for the next cycle. At the commit log
the commit tracker appends nothing in that cycle, so the read is granted
then; appends come one per command, so in good traffic a held append never
meets the next one. At the header SRAM no command opens in a cycle in
which a command header meets a waiting read, so that no two command
headers in a row refuse it. Sector records keep their place, since CRC
reports come at least 16 cycles apart, so a read is refused in at most
four cycles in a row. Each port asserts its bound (``read_wait_bound``). A
first beat is held by this only right behind a command that ends in its
first beat (section Ring). At the bank request mux the drain goes before the serve,
and a bank stream is not offered again for 2 cycles after a request.

The SRAM wrappers register the macro output in the cycle after a read and
hold it until the next read. A read launched from the caller's flops at
edge e is sampled by the macro at edge e+1 and is on ``rdata`` in the cycle
after edge e+2. A read granted in cycle t has its data in cycle t+3. Each
macro is clocked only in cycles where it is enabled (Power recovery).

Drain FIFO
~~~~~~~~~~

The FIFO depth is the credit round trip plus one beat for the way slip.
A beat popped from the FIFO into the port register at edge t frees a
place, and the round trip runs until a beat bought with that credit can
be loaded into the port register.

===================================================  ======
Drain FIFO table                                     Cycles
===================================================  ======
pop at t to the credit decided                       1
credit decided to ``rd_credit`` on the bank pin      1
``rd_credit`` on the pin to the beat on ``rt_*``     5
``rt_*`` to the beat written in the FIFO             0
FIFO to the port register                            1
credit round trip R                                  8
way slip (``rd_credit`` to ``rt_*`` takes 6)         1
FIFO depth R + 1 (``FIFO_DEPTH``)                    9
===================================================  ======

The FIFO holds 9 beats of 258 bits (data, ``dr_last``, ``dr_error``). Its
unit bench drains 89.94% of cycles under a ``dr_ready`` that is random at
90%, which is every ready cycle taken, and 87.50% (7 in 8) with
``dr_ready`` low one cycle in eight. With 8 entries the first figure fell
to 87.77%. Credits go out one a cycle in beat order, so return beats stay
in order with at most one a cycle, and a credit is given only for a sector
requested in an earlier cycle. A prefetch queue holds 4 sectors. With
``CONTROL.drain_enable`` at 0 the drain stops before beat 0 of the next
sector.

Other latencies of the RTL, in cycles:

===================================================  =========================
Path                                                 Cycles
===================================================  =========================
beat on ``in_*`` at edge a to its pop from the skid  1 (edge a+1, which also
                                                     loads the bank write bus
                                                     and ``ix_alloc_valid``)
first beat to the index updated                      2 (edge a+2)
first beat to the command header written             3 (edge a+3)
write beat on the bank pins to ``cr_valid``          3, or 4 if it waited for
                                                     its way
last sector record written to commit                 1
last beat of a command to commit (L_c)               6 to 9 (at most 7
                                                     measured)
``rd_valid`` to the first ``rt_valid``               6 at the earliest
query sampled to ``rs_valid`` seen                   5
commit to the first drain beat offered (L_d)         19 (measured on 81
                                                     commands, no spread);
                                                     up to 24 while the
                                                     command headers and
                                                     commit records of short
                                                     framing-error commands
                                                     hold the drain's reads
                                                     (section Bank partition)
===================================================  =========================

The latencies that depend on the SRAM timing model are estimates.


Clocks and crossings
--------------------

=============  ============  ==========  ================================================
Clock          func          shift       Drives
=============  ============  ==========  ================================================
``clk``        1.176 ns      10 ns       everything except the register front end, banks
               (850 MHz),                included
               1.000 ns
               (1 GHz)
``clk_reg``    10 ns         10 ns       the register front end
=============  ============  ==========  ================================================

The clocks are asynchronous. The crossings are:

=========================  ==================  ==============================================
Signal                     Direction           Method
=========================  ==================  ==============================================
``rst_n``                  port to ``clk``     two-flop reset synchronizer
``rst_reg_n``              port to clk_reg     two-flop reset synchronizer
                                               ``u_bridge/u_reg_reset_sync``
request level              clk_reg to clk      two-flop synchronizer ``u_req_sync``
access fields (41 bits)    clk_reg to clk      ``hold_write``, ``hold_addr``, ``hold_wdata``,
                                               held from one ``clk_reg`` cycle before the
                                               level rises until the level falls
acknowledge level          clk to clk_reg      two-flop synchronizer ``u_ack_sync``
read data (32 bits)        clk to clk_reg      ``rdata_hold``, held from one ``clk`` cycle
                                               before the acknowledge rises, not reset
synchronized core reset    clk to clk_reg      two-flop synchronizer ``u_core_alive_sync``
interrupt level            clk to clk_reg      two-flop synchronizer ``u_irq_sync``
=========================  ==================  ==============================================

The two buses are qualified by a synchronized level and are stable for
at least one source cycle before it can be seen. They take a datapath-only
maximum delay of one core period (1,176 ps, or 1,000 ps in the 1 GHz
grade) instead of a false path, so that a long route is
still caught.


Speed grades
------------

One routed layout of each level serves two grades, so the chip team takes
one hard macro. The 850 MHz grade is the requirements' and keeps their
figures. The 1 GHz grade is the next grade of the product, and this table
derives its figures from them:

=========================================  ==============  ==============
Figure                                     850 MHz         1 GHz
=========================================  ==============  ==============
``clk`` period                             1.176 ns        1.000 ns
uncertainty, setup and hold                35 ps, 8 ps     35 ps, 8 ps
``in_*``, both ways (45% of the period)    530 ps          450 ps
``rq_*`` in (50%)                          590 ps          500 ps
``dr_*``, both ways (40%)                  470 ps          400 ps
``rs_*`` out (50%)                         590 ps          500 ps
``reg_*`` on ``clk_reg`` (100 MHz)         4 ns            4 ns
scan shift                                 100 MHz         100 MHz
insertion from ``clk``, flat               at most 600 ps  at most 600 ps
port registers within the mean (5%)        58.8 ps         50 ps
SLVT share, each level                     at most 32%     at most 32%
macro power, 256x128 and 256x64            4.0, 2.5 mW     4.71, 2.95 mW
static drop, top and bank                  2.0%, 0.5%      2.2%, 0.3%
cell ceilings, top and bank                34,000, 48,000  34,000, 48,000
ingress and drain rate                     at least 99.5%  at least 99.5%
die area goals                             74,650,         74,650,
                                           12,411 um2      12,411 um2
=========================================  ==============  ==============

* The port budgets keep the shares of the period that the 850 MHz budgets
  take, because the SAS and NVMe neighbours run on the same clock.
* The SRAMs are accessed at a fixed rate per cycle, so their assumed power
  scales with the clock: 4.0 mW x 1000/850 = 4.71 mW, and 2.5 mW gives
  2.95 mW.
* The drop stays 2.5% per rail in all. At 850 MHz the bank uses 0.160%
  and the top 1.76% (release 1.1); scaled by the clock that is about 0.19%
  and 2.07%, so the 1 GHz grade splits the budget 2.2% for the top and 0.3%
  for the bank. The same grid must meet both splits.
* Each level has one set of constraints for both grades, which names the
  grade in ``GRADE`` (``850mhz`` or ``1ghz``) and stops without it. Each
  grade has sign-off configurations of its own, which judge the same DEF
  and GDS.

Bank port budgets
~~~~~~~~~~~~~~~~~

Every bank pin runs flop to flop across the bank's edge, and its budget
splits the period between the top and the bank, counted from the mean
clock arrival at the registers. The split is a share of the period, the
same in both grades:

================================================  ==========  ===========
Bank pins                                         Top's side  Bank's side
================================================  ==========  ===========
inputs, and ``cr_crc``, ``rt_data``, ``rt_crc``   65%         35%
``cr_valid``, ``cr_slot``, ``rd_ready``,          78%         22%
``rt_valid``, ``rt_stream``, ``rt_last``
================================================  ==========  ===========

The bank's scan ports take 40% of the period each way in func.

The shares were derived again from the routed top at 1 GHz (run R22, at
SS, each side's worst pin of a group, setup uncertainty included on the
top's side). The top's side of the control outputs, which fan out from one
flop beside the pin across the top to the drain, serve and commit logic,
reached 76.0% (``rt_stream``), 74.7% (``rt_valid``), 74.0% (``rt_last``),
70.6% (``cr_valid``), 68.9% (``cr_slot``) and 65.3% (``rd_ready``), over the
65% of the earlier even split; at 850 MHz (release 1.1) ``rt_valid`` already
took 70.1%. The bank's side of those pins, its clock-to-output and the wire
to the pin, took at most 17.0% (``cr_slot``), and 20.5% with the setup
uncertainty. Every other pin stayed within the even split: the top's side
reached 63.6% (``wr_data``), and the bank's side 27.4% (``wr_valid``, an
input, uncertainty included) and 27.6% (``rt_data``, an output, with the
uncertainty). So the control outputs leave the top 78% and the bank 22%,
and the rest keep 65% and 35%. ``make bank-pin-sides`` measures both sides
of a built layout in both grades against these shares.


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
``clk`` cycles at 1.176 ns. The bridge as built needs about 35 ns. We
specify 48 ``clk`` cycles (56 ns), which leaves one more ``clk_reg`` edge
for a synchronizer that resolves late, and at least 4 ``clk_reg`` cycles
(40 ns), whichever is longer. The second term decides when ``clk`` runs
slower, as in shift mode.

Minimum length of ``rst_reg_n``: 2 edges through its synchronizer and 2
more edges in which the front end is held, which flush the acknowledge
synchronizer after the request level has dropped (the core drops its
acknowledge within 4 ``clk`` cycles). That is 4 ``clk_reg`` cycles. The
bridge as built needs 3.

After either reset the front end waits for the core's acknowledge to fall
before it takes a request, so a stale acknowledge is never taken for a
new access.


Scan and modes
--------------

Modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` held
at 1), both timed at SS and FF with 5% OCV and 35 ps setup and 8 ps hold
uncertainty. Clock gates take ``scan_en`` on their test enable. Scan is full
scan, stitched in synthesis, with at most 400 flops per chain and one clock
domain per chain. Bank chains run straight to top ports: ``scan_in`` and
``scan_out`` bits [8i+7:8i] belong to bank i, bits [62:32] to the top's
own ``clk`` chains and bit 63 to its ``clk_reg`` chain.
The scan ports take 4 ns of the 10 ns shift cycle on each side.

Chain counts follow from the register counts. Scan insertion adds no
flops. The figures are those of the stitched top at ``INDEX_ENTRIES`` = 20
(run R12) and of the bank (R10).

========================  =========  ============  ===========  ======================
Domain                    Flops      Chains        Ports        Flops per chain
                                     needed        available
========================  =========  ============  ===========  ======================
bank ``clk`` (each)       1,839      5             8            229 or 230 on 8 chains
top ``clk``               10,552     27            31           341 on 30 chains, 322
                                                                on the last
top ``clk_reg``           65         1             1            65
========================  =========  ============  ===========  ======================

At 12 entries the top's ``clk`` chains held about 290 flops each. The 20
entries add about 85 flops each, and 31 ports still leave room under the
limit of 400.


Area and floorplan
------------------

Sizes
~~~~~

The first synthesis replaces the planned sizes. Cell counts are after
synthesis, before scan, placement buffers and padding.

=========================  ==========  ==========================================
Unit                       Planned     First synthesis (cells)
=========================  ==========  ==========================================
bank (each)                24,000      7,176 (1,839 registers)
top own logic              17,000      about 30,000 at 12 entries,
                                       37,053 at 20
``journal_query``          over 8,500  16,158 at 12 entries (3,035 registers),
                                       18,164 at 16, 20,083 at 20
write-side units                       11,932 (drain FIFO 3,700,
                                       ``drain_engine`` 2,900,
                                       ``ingress_framer`` 1,450,
                                       ``ingress_skid`` 1,000,
                                       ``commit_tracker`` 900)
``journal_registers``                  2,143 (504 registers)
``register_bridge``                    554 (167 registers)
=========================  ==========  ==========================================

At 16 entries the top's own logic is 31,772 cells with 9,317 registers.
Within ``journal_query`` at 16 entries the entries take 6,806 cells, the
overflow filter 4,056, the serve queue 2,023, the pipeline 1,556, the serve
engine 1,218, the serve hold 1,079 and the rest 1,226. Each entry costs
about 500 cells. The top's own 17,000 is missed at every setting, because
the write side alone takes about 11,900 cells, so the setting is chosen for
the whole block instead. The block's planned size is about 113,000 placed
cells, and at 12 entries all levels held 59,514. ``INDEX_ENTRIES`` is
therefore set to 20, the end of the accepted range nearest that size.
Fewer entries would only raise the read stall rate. At 20 entries the
top's own logic synthesizes at 37,053 cells after the timing changes of
the query unit (section Query pipeline). That is above the locked ceiling
of 34,000 cells but below the 51,000 at which sign-off bars synthesis
(1.5 times the ceiling). The measured sizes of this section
replace the planned ones. The bank is far below its plan of 24,000.

The area per cell is about 0.16 um2 after synthesis, against the 0.10 um2
we planned with. The figures below are estimates until placement.

=================  ===========  ===========================  ===============================
Level              Cells        Macros                       Area (estimate)
=================  ===========  ===========================  ===============================
bank (each)        7,200        4 x 256x128 (4 x 1,376 um2)  about 1,200 + 5,504 = 6,700 um2;
                                                             at 54%, 12,410 um2
top own logic      30,000       256x128 + 256x64             about 5,100 + 1,376 + 688
                                (1,376 + 688 um2)            = 7,200 um2
whole block        59,000       18                           about 74,650 um2 die
=================  ===========  ===========================  ===============================

The requirements put the block at about 113,000 placed cells. The first
synthesis gives about 59,000 before scan and placement.

The bank stays 368 rows tall (99.36 um, see below), so at 54% it is
12,410 / 99.36 = 124.9 um wide (2,313 sites). The die keeps its height of
216 um (800 rows) and its ratio of 1.6 to 1, so it is 345.6 um wide. The
column between the banks is then 345.6 - 2 x 124.9 = 95.8 um wide, and the
arms are 17.12 um tall. The cross has about 25,000 um2 for the top's
7,200 um2, about 29% full, because its size is set by the buses that meet
there and by the die ratio, not by its cells.

Floorplan
~~~~~~~~~

* Die 345.6 x 216 um (an estimate from the synthesized areas), fixed at
  RTL freeze.
* The banks sit in the quadrants as one hardened layout with its pins on
  its east edge: ``u_bank0`` north-west R0, ``u_bank1`` north-east MY,
  ``u_bank2`` south-west MX, ``u_bank3`` south-east R180. The pins face
  the column in every orientation.
* The banks are 124.9 x 99.36 um. The top owns a cross: a column 95.8 um
  wide from north to south, and two arms 17.12 um tall from the column to
  the west and east edges. The arms
  are logic regions, not plain channels (DR-9). The west arm holds the
  ingress registers, skid and write-bus registers. The east arm holds the
  CRC compare and the drain port registers. No plain channel is wider
  than 12 um.
* The drain FIFO, its read mux and ``dr_data`` are kept in the column by a
  placement region, not in the east arm as the architecture plan has it.
  With the FIFO in the arm, 544 nets crossed the arm's 17 um mouth and
  global routing overflowed there.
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
* Each bit of the revision byte (``ID[7:0]``) is driven by one cell of a
  pair, a ``TIEHIx1`` and a ``TIELOx1``, 16 tie cells in all. Both cells
  of a pair are kept, the unused one with its output open, and both are
  fixed in the row beside the read-multiplexer gate that the used one
  drives. A metal-only revision then changes a bit by moving one short
  connection to the other cell, with no new cell and no change of
  placement. ``ID[31:8]`` stays a constant in the read multiplexer.

Pin sides follow the data flow: ingress on the west edge within the
west arm, drain on the east edge within the east arm, read query and
serve on the south edge of the column, register port, clocks, resets
and scan on the north edge of the column. The arms must be over 12 um
tall for the ports: 330 ingress pins on horizontal layers within the
17.12 um arm have about 355 M4 tracks and about 200 usable M6 tracks,
where a 12 um arm would leave 390 in all.

Reserved tracks and the bank height. M6 runs horizontally with a
0.064 um pitch and offset 0.016 um, so the reserved tracks repeat every
0.256 um in y. A bank placed R0 or MY keeps them aligned when its origin
is a multiple of 0.256 um. Placed MX or R180, a track at height y' in the
bank lands at Y + H - y', which needs Y + H - 0.032 to be a multiple of
0.256 um. With H = 99.36 um = 388 x 0.256 + 0.032 um, both hold for the
same origins. The south banks stand at y = 0 and the north banks at
y = 116.48 um (455 x 0.256 um), which makes the arm 17.12 um tall and
leaves 0.16 um above the north banks. The
banks use no M7, so their width does not affect the reserved M7 tracks.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a late fix can be made in
the metal layers alone. Spare cells are the one kind of cell in the layout
that serves no function. They stay idle until an ECO connects them.

The fixes we expect in this design are small changes to its control: a
flipped polarity, a missing term in an enable, valid or credit condition,
a choice between two sources, a register stage that a path lacks, and an
enable for registers that are added. Each group therefore holds one cell of
every kind below. All are RVT, the flavour of nearly all flops and most of
the logic at both levels. A metal-only fix cannot change a cell's
flavour, RVT leaks least, and the SLVT share stays as it is. The sizes are
the smallest that the flow's dont-use list leaves open (the ``xp`` sizes
are barred). The list bars ``SDF*`` and ``ICG*`` only to keep synthesis
from inferring them.

============  =============  ========  ==============================================
Kind          Cell           um2       Use in a fix
============  =============  ========  ==============================================
tie           TIELOx1        0.044     holds every spare input low
inversion     INVx1          0.044     a flipped polarity, or the select of a mux
NAND          NAND2x1        0.087     a missing term in a condition
NOR           NOR2x1         0.087     a missing term in a condition
AND-OR        AO22x1         0.131     two terms at once, or a 2:1 mux with the
                                       group's inverter on the select
buffer        BUFx2          0.073     a repeater on a longer net, or hold delay
register      SDFHx1         0.365     a missing stage or a held bit
clock gate    ICGx1          0.262     an enable for added registers
============  =============  ========  ==============================================

A group is 1.09 um2 and stands in one row, 4.27 um long. The AND-OR cell
and the register are padded masters, so they keep the product padding to
their neighbours, and two sites between each other because the placer
keeps the padding of both.

Every logic input is tied to the group's tie cell, and the outputs are
open. The register has D on the tie cell, ``SE`` on ``scan_en`` and ``CLK``
on ``clk`` (at the top the core tree, not ``clk_reg``). It is stitched
like every other flop, so it lies on a scan chain and is tested with it.
No chain ends on a spare register, because its ``QN`` would then drive the
scan output with no buffer before the port. The clock gate has ``ENA`` on
the tie cell, ``SE`` on ``scan_en``, ``CLK`` on ``clk`` and ``GCLK`` open.

The groups are placed fixed before the first global placement. The logic
cells, the tie cells and the tie nets are dont_touch. The register and the
clock gate are not, because the tree builder and the scan stitch connect
them and a dont_touch cell refuses that. Every spare keeps its cell and
place from placement to the final database at both levels.

Every standard cell of a logic area must lie within 30 um of a group that
holds each kind. The logic area is taken from the rows: rows of the same
span that follow each other form a rectangle. In a bank these are the band
south of the SRAMs, the two register strips between the SRAMs of a way and
the area east of them. At the top they are the column on either side of
the SRAMs, the band between the SRAMs and the arms. Each rectangle is cut
into equal cells no larger than the pitch P on a side, and a group stands
on the free sites nearest the middle of each cell. A corner of a cell lies
P / sqrt(2) from its middle. A cell of the logic area can also lie half a
group length (2.2 um) from the group's own cell of a kind, and a group may
stand up to 2 um off the middle to clear the taps. Hence

    P / sqrt(2) + 2.2 + 2 <= 30 um, so P <= 36.5 um,

and we use a pitch of 36 um.

=============  ======  =====  ==========  ====================  =============
Level          Groups  Cells  Area (um2)  Share of die          Farthest cell
=============  ======  =====  ==========  ====================  =============
bank (each)    16      128    17.5        0.14%                 18.4 um
top own        29      232    31.7        0.04%                 24.2 um
whole block    93      744    101.7       0.14%                 24.2 um
=============  ======  =====  ==========  ====================  =============

The farthest cell is the largest distance from a cell of the logic area to
the nearest spare of any one kind, measured on the routed databases.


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

* The bank's ``clk`` pin is on M6, 1.168 um from the bank's south edge in
  the R0 view, 0.032 um wide and 0.24 um deep. It is the middle free track
  of the fifth reserved period, just north of the first pair of M6 supply
  straps. Reserved tracks of the bank fall on reserved tracks of the top
  in every orientation, so the pin is on a free track at the top too, at
  y = 117.648 um in the north banks and y = 98.192 um in the south banks.
  The top's M6 trunk ends on it without leaving its trunk layers. The
  data, control and scan pins stay on M4.
* Every cell pin on a bank trunk net (tree buffers and the clock gates
  that drive a subtree) keeps one M5 pitch (0.048 um) clear of the M5
  tracks that the supply strap pairs block. Without that clearance the
  via stack from the pin runs along M4 past the straps, for up to
  0.34 um. The clock tree step moves such cells sideways by whole sites
  once the tree is built and again after the timing repair.
* Each SRAM's clock pin hangs below its wrapper's clock gate at both
  levels. The gate stands beside the pin and drives it alone, sized to
  ICGx5 by the clock tree step (Power recovery), so the macro is clocked
  with the registers around it.


Power
-----

The top's grid is on M8 and M9 only and is fed at the chip's bump sites on
M9, declared as power sources. It joins each bank's M6 supply pins by via
stacks. Bank grids end on M6. Supply shapes stay off the reserved tracks.

The static drop budget is 2.5% per rail, split as 2.0% for the top and
0.5% for a bank, since the drops add. Sign-off judges the drop at the power
corner's 0.7 V, where 2.0% is 14.0 mV and 0.5% is 3.5 mV. The currents
below are taken at 0.63 V, which gives the larger current.

==================  =============================  ===============  ==========
Level               Power (estimate)               Current          Budget
==================  =============================  ===============  ==========
bank                4 x 4 mW SRAM + 7.2 mW logic   37 mA            0.5%
top own             4 + 2.5 mW SRAM + 30 mW logic  58 mA
top grid, total     146.5 mW (R06, estimate)       232 mA           2.0%
==================  =============================  ===============  ==========

The logic figures assume 1 uW per cell at 850 MHz and are replaced by the
power analysis on the workload run's activity. The SRAM figures are the
stated 4 mW per 256x128 and 2.5 mW per 256x64 macro.

The grid is fed only at the chip's bumps: a 43.2 um array of 16 um pads,
8 columns by 5 rows, with VDD and VSS on alternate sites. Each net has 20
bumps on a diagonal lattice, one bump for every 2 x 43.2 x 43.2 =
3,732 um2 of die, so each bump carries 11.6 mA.

Resistance
~~~~~~~~~~

=====  =====================================  ==============
Layer  Extraction rules (at 0.04 um width)    Sign-off
=====  =====================================  ==============
M8     8.4 ohm/um, 0.336 ohm/sq               0.40 ohm/sq
M9     8.9 ohm/um, 0.356 ohm/sq               0.40 ohm/sq
V4     11.8 ohm a cut                         11.8 ohm
V6     8.2 ohm a cut                          8.2 ohm
V7     8.2 ohm a cut                          8.2 ohm
V8     6.3 ohm a cut                          6.3 ohm
=====  =====================================  ==============

We size the grid with 0.4 ohm/sq on both layers, the larger of the two.

Why the old grid failed
~~~~~~~~~~~~~~~~~~~~~~~

The old grid had M9 straps of 1.2 um on an 8.192 um pitch per net (14.6% of M9 per net) and
M8 only over the rails of the column and the arms. Over the banks, which draw 126 of the
146.5 mW, current could only run north to south on M9. A strap under a pad is fed every
86.4 um, since the bumps of one net alternate down a column, and a strap between pad columns
is not fed at all. With the bank's load of about 4.0 uA/um2 on an 8.192 um stripe, a fed strap
alone drops 0.033 mA/um x 43.2^2 / 2 x 0.33 ohm/um = 10 mV, and the unfed straps lean on the
bank's own M6 grid. That matches the 33 mV (VDD) and 43.9 mV (VSS) of the last sign-off.

Straps
~~~~~~

A mesh of M9 north to south and M8 east to west, with about equal sheet resistance in both
directions, spreads each bump's current radially. For a disc of radius b around a bump, fed
from a contact of radius r0 and loaded uniformly, the drop is

  dV = I R / (2 pi) x (ln(b / r0) - (1 - r0^2 / b^2) / 2)

where R is the mesh's sheet resistance per net. With b = sqrt(3,732 / pi) = 34.5 um and
r0 = 6 um (the feed points span 12 um of each strap under a pad), the bracket is 1.26, and
dV = 11.6 mA x R x 0.20.

* M9 carries 3.0 um straps, alternating VDD and VSS every 4.096 um, so 8.192 um per net
  (36.6% of M9 per net, R = 0.4 / 0.366 = 1.09 ohm/sq). The 1.096 um gap keeps the 1 um
  spacing of M9 straps over 1 um wide, so 3.096 um is the widest strap this step allows.
  The straps are centred 1.024 um from the feed points of the sign-off configuration, so that
  every feed point lies 0.476 um inside a strap of its net.
* M8 carries 0.2 um straps over every rail (0.27 um pitch, so 0.54 um per net, 37% per net,
  R = 1.08 ohm/sq), over every supply pin of a bank or an SRAM, and between a bank's pins at
  0.27 to 0.30 um. The 0.2 um width leaves the 0.04 um M8 spacing between the nets and stays
  far below the 2 um maximum width. The straps over a macro reach 1.9 um into its 2 um halo,
  onto the M9 straps that also cross the rows beside it, so that the macro's M8 is joined to
  the rows' M8.
* Every crossing of an M8 and an M9 strap of one net has an array of V8 cuts at the 0.114 um
  pitch, 2 x 26 on a full crossing (0.12 ohm).

With R = 1.09 ohm/sq the lateral drop is 11.6 mA x 1.09 x 0.20 = 2.5 mV. The banks draw about
1.3 times the average current density, which brings the worst lateral drop to about 3.3 mV.

Stacks
~~~~~~

The stacks below M8 have one column of cuts, so that each M6 and M7 pad stays on one free
track. Sign-off feeds each supply pin of a macro at the pin's middle, so the stacks nearest
that point carry most of the pin's current.

* Each bank's M6 pins (19 per net, 0.16 um tall) meet single-column stacks under every M9
  strap of their net, about 266 a net and bank. At 50 mA a bank each stack carries 0.19 mA
  through one V6 cut and two V7 cuts (12.3 ohm), which is 2.3 mV.
* Every M4 stripe of an SRAM has a stack under each M9 strap of its net, and each stack is
  copied 1.536 um to either side (two M5 pitches and six reserved M7 periods, so the copies
  stay on free tracks). A stack from V4 to V7 is 40 ohm. With five or six stacks a stripe,
  one of them within 0.1 um of the middle for VDD, a stripe's 0.063 mA costs under 2 mV.
* Rails have a stack under every second M9 strap of their net, every 16.4 um, and the first
  and last stack of every piece of rail stay, so no rail end lies more than 8.2 um from one.
  A stack from V2 to V7 is 74 ohm, which at 60 uA is 4.5 mV. This is the largest term left
  beside the SRAMs.
* Every V7 of the grid has 11 nm of M7 along its track (rule V7.M7.EN.1).

Totals
~~~~~~

==========================  ==================  =========
Part                        Estimate            Budget
==========================  ==================  =========
M9 and M8 mesh (banks)      3.3 mV
Bank stacks                 2.3 mV
Sum at a bank               5.6 mV (0.8%)       14.0 mV
==========================  ==================  =========

Solves
~~~~~~

The drop solve of the placed top is fed at the sign-off's feed points, with 0.4 ohm/sq on M8
and M9, 0.7 V and the last sign-off's powers (31.44 mW a bank, 2.43 mW an SRAM, 15.9 mW of
cells spread by area):

==========================================  ======  ======  =================
Grid                                        VDD     VSS     Worst place
==========================================  ======  ======  =================
old grid (1.2 um M9, M8 on rails)           4.95%   4.96%   header SRAM
3.0 um M9, M8 mesh, V8 arrays               2.13%   2.10%   header SRAM
as above, macro M8 joined to the rows       1.23%   1.33%   commit log SRAM
as above, SRAM stacks on every stripe       0.97%   0.99%   banks
==========================================  ======  ======  =================

In the last grid the banks drop 0.97% (VDD) and 0.99% (VSS), and the SRAMs 0.83%. Taking the
banks' power out moves the SRAMs and the column by under 0.1 mV, since the mesh carries the
banks' current to their own bumps.

Sign-off's drop check on the routed layout gave 1.53% on VDD (10.7 mV at the header SRAM) and
1.17% on VSS (8.21 mV in the west arm). That run, with only the power and drop checks, gave
the banks no power, so the banks' own drop is the solve's 0.97% and 0.99%. Sign-off reads the
rails and the SRAMs harder than the solve: the cells beside the header SRAM drop 9.6 mV there,
most of it in the rail stacks.

Power recovery
--------------

Release 3.0 cuts sign-off's power (``power_mw``, the workload run on the final netlist) by at
least 20% against release 2.1 (run R27) at each level and in each grade, on the same locked
bench. The goals are 23.78 and 27.91 mW a bank and 119.56 and 140.33 mW for the block at
850 MHz and 1 GHz, and stand as a ``[[goal]]`` in each sign-off configuration. At the top the
figure counts the four banks with their own runs' power, so a bank's saving shows at both
levels.

Breakdown
~~~~~~~~~

The tables below come from R27's reports. Sign-off's ``macro_power_mw`` holds the stated
power of each SRAM (4.0 mW for a 256x128 and 2.5 mW for a 256x64 at 850 MHz, 4.71 and 2.95 mW
at 1 GHz) and the energy that the SRAM views charge, and at the top also the banks. The views
charge 1.345 pJ on every clock edge whether the macro is enabled or not, so each macro draws
2.3 mW of internal power while it is enabled in 1% to 25% of the cycles. That energy is 9.2 mW
of a bank's 29.7 mW. The standard cells are 3.9 mW a bank and 19.2 mW in the top's own logic.

.. include:: power_r27.rst

Registers clocked in cycles where they load nothing that is used:

* The SRAM wrappers' read registers (512 flops a bank, 192 at the top) load the macro output
  every cycle, and the data is used only in the cycle after a read. A bank's read registers
  draw 0.79 mW, and the leaf buffers that clock them a share of the tree's 0.68 mW.
* The index entries (``u_query.g_entry``, 103 flops each, 2.0 mW in all) load on an alloc or
  a shrink through a multiplexer and are clocked every cycle. Their enables are decoded in the
  same cycle, so a gate would need its enable a cycle earlier.
* The query pipeline's data stages (``u_query.u_pipeline``, 1.2 mW) load every cycle and are
  qualified by their valid bits. The first stage's enable is the ``rq_valid`` port itself.

Measures
~~~~~~~~

We take the measures in the order of their gain. Expected gains are at 850 MHz, from the
tables above, with the 1 GHz figure in parentheses.

=====================================================  ======================  ========================
Measure                                                Breakdown line          Expected gain (mW)
=====================================================  ======================  ========================
Each SRAM's clock gated off in cycles without access   SRAMs, internal         6.96 a bank (8.18),
(``u_macro_gate`` in both wrappers)                                            4.22 at the top's own
                                                                               two (4.96)
Read registers loaded only after a read                registers ``u_sramN``   about 0.7 a bank (0.8),
(``u_read_gate`` in both wrappers)                     and their leaves        0.2 at the top
Index entries gated on their enables                   ``u_query.g_entry``     up to 1.5, not taken
Query pipeline stages gated on their valid bits        ``u_query.u_pipeline``  0.65 at the top (T4)
Clock tree and sizing down                             clock tree buffers,     0.27 at the top's leaves
                                                       repair buffers          (T3), not taken
=====================================================  ======================  ========================

With the first two, a bank comes to about 22.1 mW (26.0 at 1 GHz) and the block to about
114.6 mW (134.5), inside the goals by 1.7 and 5.0 mW (1.9 and 5.8). The index entries are left
out while the goals are met, since their enables come from the same cycle and a gate's enable
must come from a register. The query pipeline's three stages after the query register have
registered enables (``q_valid``, ``c_valid``, ``r_valid``), so each has a gate, which saved
0.65 mW at the top in a routed trial (T4 of R28). The query register itself stays free-running
behind the ``rq_valid`` port. Threshold-voltage swaps are left
out, since most cells are already RVT and leakage at the power corner is 0.5 mW a bank.

The routed trials (R28) and the candidate layouts (R29, R30 with the query stage gates, and R31
with the mended SRAM arbiters) gave 21.61 and 25.34 mW a bank and 111.62 and 130.92 mW for the
block. A tree whose leaves drive up to 55 ps of slew saved 0.27 mW
at the top for 6.7 ps of setup and 1,283 more cells, and sizing down by the router after repair
swapped thresholds against the rule above and drew more, so neither was taken.

Each measure is judged by sign-off's power check on a routed trial of its level, with its own
output folder, since the flow's own power runs every gated branch at the clock's rate and
takes leakage at SS. The saving of the SRAM clock gates rests on the views' clock energy per
edge and is an estimate, as are all figures that rest on the typical-only SRAM views.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each wrapper gates its macro's clock with ``ce``, which is a register in every caller, and
its read register's clock with ``read_done``, a register of ``ce & ~we``. Both gates open with
``scan_en``, so shift clocks every flop and SRAM. A macro whose clock stops keeps its last
output, and the read register holds the last word read until the next read.

The gate of a macro drives only its clock pin. The flow removes the tree buffer that the tree
builder puts on that net and sizes the gate to ICGx5, since the x1 cell of the RTL gave the
pin 380 ps of slew at SS and a clock 110 ps behind the registers.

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
The top's synthesis also keeps the full adder (``FAx1``) out. The router's
timing-model writer leaves out the adder's internal ``CON`` to ``SN`` arc,
so a port path through an adder comes out optimistic in the top's hand-off
Liberty views (Hand-off views). The bank keeps the adder: none of its port
paths runs through one.


Verification
------------

The specification and the reference model (``tb/journal_model_pkg.sv``) come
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
                                                 ranges (miss); the drain figure measured port to port;
                                                 model cases R-1 and R-2
``+test=index``                                  overflow under steady one-sector writes with reads of other
                                                 blocks (miss); allocation, commit, shrink and done in every
                                                 stage of the query pipeline; overflow release by the original
                                                 range; model cases I-1 to I-4
``+test=serve``                                  serve holds under full-rate writes with reads of committed
                                                 ranges and of the oldest sector, alternating-bank reads with
                                                 the longest hold checked against the 928-cycle ring margin
                                                 (762 measured); clip to room
``+test=framing``                                early, late, zero and oversize counts, each followed by good
                                                 commands; discards detected while the drain sends, so that
                                                 a discard meets the done of a last sector; a late
                                                 ``in_tlast`` followed by six one-beat discards, whose records
                                                 must wait for the CRC report; streams of one-beat framing
                                                 errors behind and among good commands, whose command headers
                                                 and commit records must not hold the drain's reads
``+test=crc``                                    ``ERROR_INJECT`` on a drained and on a served sector
``+test=registers``                              every register, clear against increment, RW1C against a new
                                                 error, indirect SRAM reads
``+test=reset_core``                             core reset alone in mid-traffic and in each phase of a register
                                                 access; an access in the first cycle after
``+test=reset_reg``                              register reset alone in each phase; an access in the first cycle
                                                 after
``+test=reset_both``                             both resets together from a random start, at the minimum lengths
===============================================  ================================================================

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


Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the ring and index protocol at the smallest sizes
at which requests collide. ``make model`` runs them outside CI on 2
threads, and a model fails unless it ends on "No error found" within five
minutes. Both keep ring positions relative to the tail and command
numbers relative to the oldest live command, and renumber them at every
free. With absolute pointers every state would recur once per turn of the
ring, and the ring model did not finish within the limit that way.

==========================  ===============================================  ==========  =====
Model                       Size                                             States      Time
==========================  ===============================================  ==========  =====
``model/ring.m``            4 slots in 2 banks, commands of 1 or 2 sectors   2,141,984   74 s
                            over 2 LBAs, a write skid of 2 sectors per
                            bank, serve limit 2 in at most 2 serves
``model/index_pipeline.m``  2 entries, 3 live commands, 4 slots, LBAs 0 to   1,492,982   217 s
                            2 in blocks of 2, commands and queries of 1 or
                            2 sectors, serve limit 1 in one serve
==========================  ===============================================  ==========  =====

The ring model has one rule per step of a unit (allocate, hand to a bank,
land, commit, discard, send, free, query, serve) acting on messages, and
it explores every interleaving. Commands and queries never stop, so the
ring wraps in every long path. It checks that:

* every slot state agrees with the tail, send and head pointers, and every
  owned slot belongs to the command at its ring position;
* commits, drains and answers keep ring order, and every drained or served
  sector carries the data written to it;
* a serve names only committed, unsent slots, within the serve limit;
* from every state the ring can drain to empty and every hold can end.

It leaves out cycle timing, beats within a sector, credit, the drain FIFO,
the bank stream priority, CRC values, count errors, the overflow filter,
resets and the ``in_tready`` margin. The index is exact and answers at
once. A sector's bank read and its last beat are one step, so the rule
that a hold lasts until the last returned beat is assumed there and not
checked.

The index model runs cycle by cycle. In every cycle any mix of a first
beat (with eviction), a commit, a sent or skipped sector, a discard, a
served sector and a query may occur, and the ring frees a slot in the
first cycle it may. Every answer is checked against the commands that
existed at the compare:

* the answer leaves exactly 5 edges after the query;
* a serve names only committed sectors of the newest command covering each
  LBA, none of them sent before the answer cycle;
* a miss is wrong while a command seen at the compare, and not discarded,
  still has an unsent sector in the range;
* no slot is freed while a serve has still to read it;
* the overflow counters match the evicted live commands and return to
  zero, and every evicted command is older than every indexed one.

It leaves out data, banks and CRC, and a command takes all of its slots at
its first beat. Only one query is in the pipeline and one serve queued at
a time, and liveness is left to the ring model. At 217 s the index model
is close to the limit. With two queries in flight, 4 LBAs and a serve
limit of 2 it ran past five minutes.

Each case below is a counterexample that a model gave with its rule
relaxed. The testbench carries each as a directed case.

=====  ==================================================================  ===============
Case   Rule the model needed                                               Run
=====  ==================================================================  ===============
R-1    The commit record of a discarded command waits for the CRC reports  ``+test=ring``
       of its complete sectors. Without it, a late report is counted for
       the slot's next owner, which commits before its sector has landed.
R-2    The ring never frees a held slot, and a hold ends with the last     ``+test=ring``
       returned beat. Without it, a served slot is freed and rewritten
       before the serve reads it.
I-1    A shrink of the winner at edges 1 to 3 gives stall. Checking only   ``+test=index``
       the valid bit and sequence, a sector sent at edge 3 was served and
       its slot could be freed before the hold existed.
I-2    An allocation evicts only a command still valid after the done of   ``+test=index``
       the same edge. Counting one whose done falls at that edge left an
       overflow counter that never returned to zero.
I-3    Eviction counts the blocks of the original range (R2-1). Counting   ``+test=index``
       the current range let a done release a block it never counted, and
       a query of another open evicted command missed.
I-4    A serve holds from the ``rs_valid`` cycle, and the ring's free in   ``+test=index``
       that cycle sees the hold. With the hold one cycle later, a sector
       sent at the answer edge was freed under the serve.
=====  ==================================================================  ===============

Where the RTL departs from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models were written with four choices that the RTL does not make.
The specification follows the RTL, which is also safe:

* Discard done. The models send a discarded command's done when the drain
  skips its last slot, which keeps one pulse a cycle on the done port
  without a buffer. The RTL sends it from the ingress at detection and
  buffers a discard that meets a drain done (section Index). The entry
  clears earlier, so a query that would have stalled on it misses or
  matches an older command instead. Both are correct for a command that
  is never served.
* Change check. The index model snapshots the winner at the compare and
  stalls unless the live entry still has the same valid bit, sequence,
  first slot and committed bit at the answer. The RTL reads the winner's
  fields from the live entry at the select and stalls on any touch of its
  entry at edges 1 to 3 (section Query pipeline). Every change the model
  compares is such a touch, so the RTL stalls at least as often, and when
  it serves, the fields are those the compare saw. Both ignore an update
  at edge 4 and hold from the ``rs_valid`` cycle.
* Newest match. The index model takes the match whose first slot is
  furthest from the send pointer. The RTL takes the newest by allocation
  order. Entries are allocated in ring order, so both give the same
  winner.
* Serve limit. The models use 2 and 1 sectors, where the clip and the full
  queue meet, against the design's 24. The clip and room logic does not
  depend on the limit, and the hold bound at 24 is derived in section
  Serve queue and hold.

The models therefore do not cover the following, which rest on the bench
runs given:

* the discard done from the ingress, its wait register and an allocation
  and discard at one edge (``+test=framing``, ``+test=index``);
* the per-entry change vectors and the select by allocation pointer over
  20 entries (``+test=index``);
* the room count, the 24-entry queue and the hold bound at 24 sectors
  (``+test=serve``);
* the full widths of pointers, sequence numbers, overflow counters, blocks
  and LBAs (``+test=ring``, ``+test=index``).



Open points
-----------

* The top's own logic is 37,881 cells at 20 entries (R20) against the planned
  17,000, which no legal ``INDEX_ENTRIES`` reaches (section Sizes).
* ``in_tready`` can drop after short framing-error commands (section
  Ring), which the architecture plan does not allow.
* An update taken at the answer edge does not turn a serve into stall
  (section Query pipeline), where the architecture plan asks for stall on
  any change after the compare. The served data is correct.
