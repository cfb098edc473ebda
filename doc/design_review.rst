Design review
=============

The architecture plan was reviewed against the requirements before design
work began ("Design review of the architecture plan", findings DR-1 to
DR-16). Findings R2-1 to R2-3 came later, from reading the revised plan
against the requirements, and M-1 and M-2 from the protocol models. Each
fix is now part of the specification, and each finding names the bench
run, model case or sign-off check that covers it. DR-1 to DR-11, the
three R2 findings and the two M findings are serious, the rest minor.
Findings S-1 to S-8 are mutants that survive the top's bench. S-1 to S-6
and S-8 lie in logic whose change the journal can never produce or no port
of the top shows, as worked through below the table, so no run of the top's
bench can kill them and the design stays as it is. S-1 to S-5 show on the
bank's own ports, and the bank's bench of record (``bank_tb``, which runs
the bank alone on its ports against a cycle model) kills each of them. It
is the bank's design bench, so sign-off counts it at a release too. S-7 is
open as a miss of the bench. Findings E-1 to E-5 come from the review of
the plan for metal-only ECOs and are all serious. Findings G-1 to G-5 come
from the review of the plan for the 1 GHz grade, H-1 to H-5 from the
review of the plan for release 2.1, and I-1 and I-2 from the review of the
plan for release 3.0. Mutants of the SRAM wrappers' new gates and enables
that only the power shows are listed under Surviving mutants.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Slots were taken per command. After a 64-sector command and a
       1-sector command, a second 64-sector command finds only 63 free
       slots until the first has drained, and the ingress stops for about
       1,000 cycles.
     - serious
     - One slot per sector, taken at its first beat and freed in ring
       order after it is sent.
     - ``test=ring`` (64, 1, 64 with no ``in_tready`` low),
       ``test=workload``
   * - DR-2
     - A freed entry still matched once the 8-bit pointers wrapped, so a
       read of a drained range was served from the slots of a later
       command.
     - serious
     - Valid bit per entry, cleared when the last sector is sent or the
       command is discarded. The commit record carries the entry number.
     - ``test=ring`` (ring taken round twice, reads of drained ranges
       miss), ``model/index_pipeline.m`` (no valid entry outlives its
       command, no serve of a sent slot)
   * - DR-3
     - With steady 1-sector writes about 65 commands are live, more than
       any entry count, and a single overflow flag stalled every read
       that matched no entry.
     - serious
     - Overflow filter of 64 counters on ``lba[11:6]``. Only queries on a
       nonzero block stall.
     - ``test=index``, ``FIGURE stall_rate_pct`` of ``test=workload``
   * - DR-4
     - Four queued 64-sector serves held the tail for about 4,000 cycles,
       and a host re-reading the oldest sector renewed the hold for ever.
       The ring filled and the writes stopped.
     - serious
     - Serve limit in sectors. Sent sectors no longer match, so no new
       hold lands on them.
     - ``test=serve``, ``model/ring.m`` (serves only of committed, unsent
       slots, every hold can end), ``test=ring`` (R-2)
   * - DR-5
     - An entry reused one cycle after the compare made the answer stage
       serve the new command's slots while they were being written. A
       late commit was said to turn a serve into a stall.
     - serious
     - The reduce stages carry the winner's fields and sequence. A winner
       touched by an update taken at edges 1 to 3 after the query gives
       stall. An update at the answer edge does not count, because the
       serve holds its slots from the ``rs_valid`` cycle, before a slot
       sent at that edge can be freed.
     - ``model/index_pipeline.m``, ``test=index`` (updates at every
       edge from 0 to 4 after a query, I-1, I-4)
   * - DR-6
     - A command with count 2 and ``in_tlast`` on beat 16, framed by
       count, shifted every later command by one sector with CRCs still
       good.
     - serious
     - The beat after ``in_tlast`` is a first beat. A command whose
       ``in_tlast`` or count is wrong is discarded whole, with a sticky
       error and ``reg_irq``. A burst of framing errors in the first one
       or two beats can fill the commit queue and lower ``in_tready`` for
       a few cycles.
     - ``test=framing``
   * - DR-7
     - A core reset just after the core raised its acknowledge let
       ``reg_ack`` rise during the reset with zero or mixed data, or
       repeated the write after it.
     - serious
     - The front end takes a synchronized core reset and holds
       ``reg_ack`` low within 2 ``clk`` and 3 ``clk_reg`` cycles of the
       reset. An acknowledge inside that window is for an access done
       before the reset. An access cut by a core reset completes once.
     - ``test=reset_core``, ``test=reset_both``, four-state reset check
   * - DR-8
     - A bank read stream held one cycle resumes two cycles later. With
       ``dr_ready`` low one cycle in eight, the bank delivered 6 beats in
       8 cycles and an 8-beat FIFO ran dry.
     - serious
     - The drain stream reads against credit, and the FIFO covers the
       round trip of 8 cycles plus one beat, 9 entries. The unit bench
       takes every ready cycle at 90% random ``dr_ready`` (89.94%), where
       8 entries gave 87.77%.
     - ``test=random +seed=1``, ``test=random +seed=2
       +ready=one_in_eight``
   * - DR-9
     - Arms 16 um tall holding only port registers were plain channels
       over 12 um, and 12 um arms left 390 tracks for 330 ingress
       signals.
     - serious
     - The arms are logic regions holding the port registers, skid, write
       bus registers, drain FIFO and CRC compare.
     - CI's floorplan check (channel widths, pin sides), placed
       utilization of each arm
   * - DR-10
     - ``in_tready`` decided from ``in_count`` in the same cycle left
       1176 - 530 - 530 - 35 = 81 ps.
     - serious
     - ``in_tready`` comes from a flop, with a two-beat skid.
     - ``timing sdc`` port budgets, ``test=random`` (no beat lost or
       doubled when ``in_tready`` falls)
   * - DR-11
     - Measured from reset, the drain trails the first 64-sector command
       by about 1,040 beats and cannot reach 99.5% in 20,000 cycles.
     - serious
     - The workload opens with a 64-sector command, and each figure is
       measured from its port's first beat to its last.
     - ``test=workload``, locked goals on both figures
   * - DR-12
     - A flop behind a gate held off during reset kept its power-up value.
     - minor
     - Reset forces every clock gate on. The query unit has no clock
       gates.
     - four-state reset check
   * - DR-13
     - Served sectors were never checked against their CRC.
     - minor
     - A CRC engine per bank read stream. Served sectors carry
       ``rs_data_error``.
     - ``test=crc``
   * - DR-14
     - ``in_tready`` and ``dr_ready`` had no port budget.
     - minor
     - Both bound at their interface's figure, 530 ps and 470 ps.
     - ``timing sdc``
   * - DR-15
     - The drain FIFO and the index alone nearly fill the top's 17,000
       cells, and a reset on every flop adds a gate to each.
     - minor
     - Only control flops have a reset. The planned sizes are corrected
       from the first synthesis: the top's own logic is about 30,000 cells
       at 12 entries, above its plan even at the smallest setting, so the
       entry count is set for the whole block's size, at 20.
     - cell counts of the first synthesis (specification, section Sizes)
   * - DR-16
     - The locked cell counts are twice the planned sizes.
     - minor
     - None. The locked figure is a ceiling, because synthesis settings
       alone move a count by half.
     - cell counts of the first synthesis (specification, section Sizes)
   * - R2-1
     - A command at LBA 60 with 8 sectors (blocks 0 and 1) has sent four
       sectors, so its entry covers block 1 only, when it is evicted. The
       increment marks block 1, but the decrement at its last sector
       uses the full range and also takes block 0, where another evicted
       command is still uncommitted. Reads of that command are answered
       miss, and block 1's counter can later wrap.
     - serious
     - Each entry keeps the original range. Eviction and release both use
       the blocks of the original first and last sector.
     - ``test=index`` (overflow release, I-3), ``model/index_pipeline.m``
       (counters match the evicted commands)
   * - R2-2
     - A read of all 64 sectors of a committed 64-sector command, with an
       empty serve queue, exceeds the limit and was answered stall. Every
       retry is stalled again until the command has drained, so committed
       data is never served.
     - serious
     - The overlap is clipped to the free room. Stall only when no room
       is left, and the host reads the rest.
     - ``test=serve`` (clip to room)
   * - R2-3
     - With the limit at 32, 32 single-sector serves alternating between
       banks 1 and 3, each arriving as the drain enters its bank, take 32
       cycles a sector. The oldest hold lasts 1,024 cycles against a ring
       margin of 928 (with the measured L_d), so the ring fills and the
       writes slow.
     - serious
     - Limit lowered to 24 sectors: 24 x 32 = 768 cycles, about 800 with
       way slip and latency, inside the margin.
     - ``test=serve`` (alternating-bank reads under full-rate writes, the
       longest hold checked against the margin: 762 cycles).
       ``model/ring.m`` shows only that every hold ends, at a limit of 2.
   * - M-1
     - The done port is shared by the last sector sent and a discarded
       command. A discard detected in the cycle in which the drain sends a
       command's last sector gives two done pulses at once, and the one
       lost leaves an entry valid or an overflow counter raised for good.
     - serious
     - The drain's done goes first and the discard waits in one register.
       Last sectors are sent at least 16 cycles apart, and the ingress
       holds back a further discard while one waits. The models send the
       discard done from the drain instead and do not cover this path.
     - ``test=framing`` (discards while the drain sends), ``test=index``
       (I-2 with a discarded command)
   * - M-2
     - The specification did not say when a discard record may be
       appended. A record appended before the bank has reported the CRC of
       a sector already handed to it lets the drain skip and free the
       slot, and the late report is counted for the slot's next owner,
       which commits before its own sector has landed.
     - serious
     - The discard record waits until every complete sector handed to a
       bank has reported. A partial sector keeps its slot without a
       report.
     - ``model/ring.m``, ``test=ring`` (R-1)
   * - S-1
     - (Third bank-stream entry)
       ``bank_stream`` keeps an active sector and two waiting ones, and a
       mutant in the third entry (``entry_valid[2]``, ``entry_slot[2]``)
       survives the bench.
     - minor
     - None. The third entry can never be written from the top, as worked
       through below. The bank keeps it because its interface allows two
       waiting requests.
     - this argument; the bank's own bench sends requests back to back
       while ``rd_ready`` is high, which fills the entry
       (``bank_tb``, ``test=traffic``)
   * - S-2
     - (Write skid drop on an idle bus)
       With ``in_valid`` taken as high in the drop term of ``bank_write``,
       a held beat is dropped whenever the shared write bus shows beat 0 in
       a cycle without a write for this bank.
     - minor
     - None. The dropped beat always belongs to a discarded or reset sector,
       whose slot is rewritten in full before any read.
     - this argument; the bank's own bench drives beat 0 on the idle
       write pins and checks each report's CRC (``bank_tb``,
       ``test=traffic``)
   * - S-3
     - (``rd_ready`` during the bank reset)
       The reset value of a stream's ``ready`` inverted, so ``rd_ready`` is
       high while the bank's internal reset is asserted.
     - minor
     - None. The top has nothing to request in those cycles.
     - this argument; the bank's own bench checks ``rd_ready`` low from
       the second edge of each reset (``bank_tb``, every run)
   * - S-4
     - (``cr_valid`` without reset)
       ``cr_valid`` in ``bank_write`` loses its reset and can pulse once at
       the bank's first reset edge.
     - minor
     - None. The top is already in reset at that edge.
     - this argument; the bank's own bench puts a reset in each cycle
       after a beat 15 and checks ``cr_valid`` low from the second edge
       (``bank_tb``, ``test=reset``; ``make bank-bench-bad`` runs it
       on this change)
   * - S-5
     - (Return data gate held open)
       The enable of ``u_return_gate`` in ``bank_read`` stuck on, so
       ``rt_data`` loads in every cycle.
     - minor
     - None. The only output that shows it is ``rs_data`` while
       ``rs_data_valid`` is low, which the interface note leaves without
       meaning.
     - this argument; the bank's own bench checks that ``rt_data`` holds
       while ``rt_valid`` is low (``bank_tb``, every run)
   * - S-6
     - (Commit of a live entry by another entry's number)
       ``commit_select`` of one entry stuck on (entry 17 in the last run),
       so that entry sees every commit pulse.
     - minor
     - None. The entry takes a commit only with its own sequence number,
       and no two live commands share one.
     - this argument
   * - S-7
     - (Held access one cycle early)
       ``acc_valid`` of the bridge's core side loses its reset. An access
       held through a core reset is then performed in the first core cycle
       after it and again in the second.
     - minor
     - None in the design. No register shows the difference, so the bench
       misses it.
     - open, no port shows it
   * - S-8
     - (Discard release of an evicted command)
       The block compare of the overflow filter's discard release
       inverted, so a discard that matched no entry would decrement every
       block but its own.
     - minor
     - None. A discard's entry is never reused before its done, as worked
       through below, so the discard release never decrements.
     - this argument
   * - E-1
     - A rehearsal run as a variant of the base configuration reads the
       base RTL, bench and netlist, so ``rtl``, ``equiv`` and the gate
       simulation fail on the changed layout (the bench expects ``ID``
       0x4A4E4C01).
     - serious
     - Each rehearsal has a configuration of its own over a copy of the
       design that make patches, with the copy's netlist as the synthesized
       one.
     - rehearsals R16 and R17
   * - E-2
     - Excepting the spare cells from the frozen check would hide a spare
       that the ECO resized or moved, and those are the cells an ECO
       touches.
     - serious
     - No exception. The kept base layers already allow new connections.
     - ``frozen`` in R16 and R17
   * - E-3
     - Spares inserted after the scan stitch sit off the chains, and a spare
       clock gate with a tied test enable stops its registers in shift.
     - serious
     - Spares are made before the first global placement, spare flops are
       stitched, spare clock gates have ``SE`` on ``scan_en``, and an own
       check finds every flop on a chain.
     - chain check and scan shift in R15, R18 and R20
   * - E-4
     - A start database rebuilt in the same run proves a metal-only change
       against that build, not against the released masks.
     - serious
     - The release record gives digests of each level's DEF and GDS, and the
       ECO stage stops when the rebuilt start differs from them.
     - ``make eco-digest-bad``, R16, R17, and R18 and R20, whose clean
       builds equal the digests
   * - E-5
     - A bank ECO is invisible to the top's frozen check, since the bank
       macro stays in place, and the top's ``levels`` would judge the base
       bank.
     - serious
     - The bank rehearsal's top configurations read the changed bank's RTL,
       views, GDS and sign-off report of their grade, and the rules report
       runs on the changed databases. They have no frozen check: the plan
       kept one, which was wrong, since a bank ECO leaves the top's DEF
       unchanged and sign-off refuses, by design, to compare a layout with
       itself. The ECO stage's base check shows the top DEF equal to its
       released digest, and the bank configuration's ``frozen`` judges the
       change.
     - R17, where the top's ``levels`` passes on the changed bank; the
       base check of ``make rehearsal-bank-eco``; ``frozen`` of the bank
       rehearsal
   * - G-1
     - The 1 GHz grade's modes came from the shared common files, which had
       no grade variable, so one grade's configuration read the other's
       constraints.
     - serious
     - Each level keeps one SDC, which takes the grade from ``GRADE`` and
       stops without it. Every configuration declares its own modes with
       ``GRADE``, and every reader of the SDC names it.
     - ``make ci-grade`` (both SDCs stop with ``GRADE`` unset, and the
       bank's 1 GHz configuration with 850 MHz modes fails ``sdc`` on the
       period), ``sdc`` of both grades in R23
   * - G-2
     - A 1 GHz limits file included ahead of the locked limits could not set
       its own macro power, since sign-off refuses a scalar that two
       included files set differently.
     - serious
     - Each 1 GHz configuration includes a complete limits file of its own,
       which restates every locked bar with the grade's figures.
     - ``signoff validate``, and ``power`` and ``ir`` of the 1 GHz
       configurations in R23 (4.71 and 2.95 mW a macro)
   * - G-3
     - At the locked macro power, the top's drop at 1 GHz read about 1.92%,
       where power scaled by the clock gives about 2.07%.
     - serious
     - The grade's macro power scales with the clock, the drop splits 2.2%
       and 0.3%, and the top's 1 GHz configuration reads the bank's 1 GHz
       sign-off report for the bank's power.
     - ``ir`` of both grades at both levels in R23
   * - G-4
     - The rehearsals and the ECO stage were judged at 850 MHz only.
     - serious
     - The ECO stage repairs and reports in the layout's grade (1 GHz),
       and each rehearsal has a configuration in each grade.
     - both rehearsals of R23, each signed off in both grades (the
       850 MHz runs pass, the 1 GHz runs are open on the bench fault);
       the release run has not run them yet
   * - G-5
     - The landing checks ran coverage and mutants twice for nothing,
       since the period does not change them.
     - minor
     - The landing checks run the bench in both grades and coverage and
       mutants in the 850 MHz grade; ``make signoff`` runs every check in
       both.
     - ``make test`` (``ci-function-*``, ``ci-bench-1ghz``)
   * - H-1
     - Moving the bank's bench of record moves the bank's power, and with
       it the top's drop, which had 0.13% to spare at 1 GHz.
     - serious
     - The bench of record's ``workload`` run carries a bank's share of the
       sustained traffic, one sector written and one read every 64 cycles,
       and sign-off takes the bank's power from it.
     - ``power`` of the bank in both grades (29.72 and 34.89 mW against
       29.90 and 35.24 mW, R26), ``ir`` of the top in both grades in the
       release run
   * - H-2
     - The bank rehearsal's change was seen only by an extra bench, which
       counts neither at a release nor at gate level.
     - serious
     - The rehearsal's test ships as a patch of the bench of record, beside
       its RTL patch.
     - ``make rehearsal-bank-bench`` and ``rehearsal-bank-bench-bad``,
       ``mutants`` and ``gatesim`` of both bank rehearsal configurations
   * - H-3
     - No run simulated a bank netlist inside the top, and the bank's bench
       did not check the return latencies that the top is sized on.
     - serious
     - Sign-off simulates a hardened block as its RTL at the top, so an own
       check runs the top's bench on the top's RTL with the bank's routed
       netlist. The bench of record checks a credit to ``rt_valid`` in 5 or
       6 cycles and a first beat no earlier than 6 cycles after
       ``rd_valid``.
     - ``make check-top-bench-netlist`` and its bad netlist,
       ``make bank-bench-late-bad``
   * - H-4
     - The index's commit bound also judges stall answers. Raising it, or
       counting from the port edge, would weaken or break other checks.
     - serious
     - The drain-run rule has a bound of its own, 28 cycles from the last
       beat leaving the ingress skid, and the commit bound stays at 24
       edges.
     - ``make drain-rule`` and ``drain-rule-bad`` in both grades, the
       60-seed sweep (R26)
   * - H-5
     - An unlocked model can relax the locked checks.
     - serious
     - The correction is one commit confined to the drain-run rule, and the
       release record quotes the model's whole diff.
     - the release 2.1 record
   * - I-1
     - A 15% cut of each level's own cells cannot be reached by the planned
       measures, and the SRAM views' clock energy (2.3 mW a macro on every
       edge) was left out of the plan.
     - serious
     - The goal is each level's whole ``power_mw``, at least 20% below R27
       in each grade, as a ``[[goal]]`` in the four sign-off
       configurations. The measures follow the breakdown: the SRAM clocks
       gated in cycles without access, the read registers gated on a read,
       then the tree and sizing down. Records give the split into macros
       and own cells.
     - ``goals`` of the four configurations (R29, R30), the split in the
       R28 to R30 records
   * - I-2
     - Power within the flow runs every gated branch at the clock's rate
       and has no tree before clock tree synthesis, so it would misjudge
       each measure.
     - serious
     - Each measure is judged by sign-off's power check on a routed trial,
       with an output folder of its own.
     - the trials of R28 (bank T0 and T1 in both grades, top T1 to T4)

Surviving mutants
-----------------

SRAM wrapper enables
~~~~~~~~~~~~~~~~~~~~

Three mutants survive the benches of record after the wrappers gained their
gates. In the bank, ``ce`` stuck at 1 in ``read_done`` (``ce & ~we``) also
loads the read register in the cycle after a write or an idle cycle with
``we`` low, and the reset value of ``ram_ce[1]`` inverted enables way 1 for
a read during the reset. At the top, the header port's ``sram_ce`` stuck at 1
enables the header SRAM in every cycle. The bank and the top use a read
register only in the cycle after a read, and a read during the reset or in
an idle cycle returns nothing that any unit takes, so no port of either level
shows them: they change only the power. The wrappers' own bench
(``make wrapper-bench``) sees the first and a macro gate held open, and fails
on a copy with each (``make wrapper-bench-bad``). The other two change a
caller's enable and stay as misses.

Third bank-stream entry
~~~~~~~~~~~~~~~~~~~~~~~

A request to bank b's stream s leaves the request mux at edge t, when
``rd_valid`` is registered, and ``quiet`` of that stream is set to 2. The
bank registers the pin at edge t+1 and pushes the request into the stream at
edge t+2, and ``ready`` is loaded at that same edge from the state after the
push. The mux offers the stream again only once ``quiet`` is back to zero, so
the next request of the stream can leave at edge t+3 at the earliest, and
its decision is made in the cycle after edge t+2. It therefore sees
``rd_ready`` with the request of edge t already in the queue. No request is
ever on its way while the mux decides, and ``rd_ready`` is high only when at
most the active entry is valid, so every push lands in entry 0 or 1.

Worked case: with the active sector in entry 0 and ``rd_ready`` high, the
drain sends a request at edge 10. It enters entry 1 at edge 12 and
``rd_ready`` falls after edge 12. The stream is quiet for edges 11 and 12, so
the mux looks again in the cycle after edge 12 and finds ``rd_ready`` low.
The next request leaves only after the active sector has popped and entry 1
has moved to entry 0, which raises ``rd_ready`` again. ``shifted_valid[2]``
is never set before a push, as the stream's own assertion states, and entry
2 is never written. The comment in ``bank_stream`` allows for one request on
its way besides the one that ``ready`` admits, which the mux's gap of 2 cycles
rules out. A reset empties the mux and the streams, and the streams' inputs
clear on the bank's reset pin, so no request survives a reset either.

Write skid drop on an idle bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks share ``wr_slot``, ``wr_beat`` and ``wr_data``, and only
``wr_valid`` is per bank. The framer drives the beat field in every cycle.
While a sector is open and the framer waits for its next beat, the field
shows that next beat, which is 0 only after beat 15. A held beat lives for
exactly one cycle (the assertion in ``bank_write``). So the mutant drops
beat b of bank j only when the bus cycle after it carries beat 0 of another
bank's sector, or no write with beat field 0. For b below 15 both mean that
the sector did not continue: the command ended early at beat b, which is a
framing error, or a core reset cut it. Either way the sector is discarded. Its slot is skipped by the drain,
named by no index entry and never served, and its next owner writes all 16
beats before the CRC report that allows any read of it. With b equal to 15
the drop term is false in the design and in the mutant alike.

``rd_ready`` during the bank reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top hands the banks a registered copy of its synchronized core reset,
and a bank's internal reset is its pin delayed by one cycle. A bank is
therefore in reset from 2 edges after the top's own flops to 2 edges after
they leave reset. The mutant makes ``rd_ready`` high in that window. While
the top is itself in reset its request mux sends nothing. In the two cycles
after the top leaves reset the ring is empty, and a request needs a
committed sector, which takes at least a 16-beat sector and its commit.

``cr_valid`` without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset, ``cr_valid`` takes ``sector_done`` at every edge. During
the bank's reset ``write_valid`` is cleared at the first reset edge, so the
two differ only at that first edge, when a beat 15 was still in the write
register. That edge is 2 edges after the top's own reset took hold, and the
commit tracker is held in reset and drops the report. At release both are
0. The same holds at power-up.

Return data gate held open
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_return_gate`` enables ``rt_data`` only for a returned beat. Held open,
``rt_data`` follows the SRAM read mux in every cycle, and only cycles
without ``rt_valid`` differ. The drain FIFO writes ``rt_data`` only with
``rt_valid``, and the CRC engines read the mux, not ``rt_data``. The serve
engine loads ``rs_data`` from the active bank's ``rt_data`` in every cycle,
so ``rs_data`` differs in cycles with ``rs_data_valid`` low. The interface
note states that ``rs_data`` has no meaning while its valid is low and is
not held between beats, so a bench may not require any value there. The
gate is a power-saving enable, and sign-off's proof cannot replace the
mutant only because ``rs_data`` is a port.

Commit of a live entry by another entry's number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry takes a commit pulse only when the pulse's sequence number equals
its own after the allocation of the same edge. A commit names command C in
entry e with sequence q. With ``commit_select`` of entry 17 stuck on, entry
17 commits only if it holds a valid command with sequence q. Sequence
numbers are 8 bits wide and at most 128 commands are live, because each
holds a slot, so only C has q, and C sits in entry e alone. For e equal to
17 the mutant is the design. For any other e, entry 17 holds another live
command, or a command allocated at that edge, and its sequence differs. An
evicted C commits nowhere in the design and nowhere in the mutant, because
entry 17 is not its entry or has been rewritten. A core reset clears every
entry and restarts the sequence, so the argument holds after it too.

Held access one cycle early
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request level stays high through a core reset, and the core side sits
in ``CORE_IDLE`` while it is reset. Without its reset ``acc_valid`` follows
``request_seen`` in every reset cycle, so it is high in the first core cycle
and, after the move to ``CORE_BUSY``, in the second. The access is
performed twice, one cycle apart, and the bridge returns the data of the
first. The interface note asks only that the held access be performed once
after the reset and that a write performed again is in effect once. Every
register holds its reset value across those two cycles, since no unit has
an event before the first query (sampled at edge R+2) or the first beat (edge
R+3). A repeated ``ERROR_INJECT`` write could corrupt two sectors only if a
sector record were written between the two, which cannot happen that early.
A bench could tell the two apart only by the exact cycle in which a held
``CONTROL`` write turns ``in_tready`` off, which the interface note does not
fix, so we leave it as a miss rather than test a cycle the note leaves open.

Discard release of an evicted command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow filter decrements the blocks of a done command only when the
done matches no entry, that is when the command was evicted. A discarded
command sends its done from the ingress when the framing error is found,
which is at one of the command's beats, and the done leaves a few cycles
later, since it waits at most for one drain done. Commands are taken one
after another, so when the error is found the discarded command holds the
newest entry, and only the commands whose first beats arrive in those few
cycles are allocated before its done leaves. Reusing its entry would take
20 further allocations. The discard therefore always finds its entry, and the discard
release never decrements, whatever its block compare gives.
