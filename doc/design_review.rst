Design review
=============

The architecture plan was reviewed against the requirements before design
work began ("Design review of the architecture plan", findings DR-1 to
DR-16). Findings R2-1 to R2-3 came later, from reading the revised plan
against the requirements, and M-1 and M-2 from the protocol models. Each
fix is now part of the specification, and each finding names the bench
run, model case or sign-off check that covers it. DR-1 to DR-11, the
three R2 findings and the two M findings are serious, the rest minor.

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
       margin of about 960, so the ring fills and the writes slow.
     - serious
     - Limit lowered to 24 sectors: 24 x 32 = 768 cycles, about 800 with
       way slip and latency, inside the margin.
     - ``test=serve`` (alternating-bank reads under full-rate writes).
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
