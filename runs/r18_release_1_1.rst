R18: release run of release 1.1 from a clean checkout
======================================================

Release 1.1 was built and judged by one run of ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 24e2481, with ``build/`` an empty folder. It rebuilt both levels from
the RTL to GDS, ran sign-off with its release bars on the bank and then on the top, ran the own
checks on the routed databases and built the hand-off views with their checks. It took 59
minutes::

    PASS signoff-bank (462 s)
    PASS signoff-top (1822 s)
    PASS checks (1187 s)
    PASS handoff (59 s)
    4 passed, 0 failed

Sign-off's verdicts, with the record compared::

    SIGNOFF PASS journal_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed
    SIGNOFF PASS journal: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       22 of 22 items passed

The four base files equal the digests in ``runs/base_layout.sha256``, which were written from the
working build of R15 before this run. The build repeats byte for byte::

    4966702c61dfdff4c25a978f4d1e293e2aa1e57f9b2c2498ab23d8a8523e54d8  build/journal_bank/6_final.def
    ce80e082a80375f10dddd3d034c3ac13331a4de820f036a5a733091f97bbb899  build/journal_bank/6_final.gds
    66249fc397197313b276f27c80d16eb6b2c8abdfceab3657cd4ad2d4bf215347  build/journal/6_final.def
    1c9d33643358047a3850ec3ab5044c4933ced8576db2daef17295ef7a62d6181  build/journal/6_final.gds

The hand-off step passed in this run only because of a fault in its target. The Liberty loop
kept its tally in the same shell variable that each check uses for its own status, so the last
corner's pass cleared the SS model's failure::

    worst setup difference +5.15 ps at rq_lba[3]
    FAIL

The target now keeps its own tally (commit 2c27bc3), and ``make handoff-checks`` on this run's
views ends with an error. The SS model in both modes gives ``rq_lba[3]`` 458.3 ps of setup slack
where the routed design gives 453.2 ps, against a tolerance of 5 ps. TT and FF pass, with worst
differences of 2.98 and 2.24 ps. The item stands in ``signoff/pending`` as ``handoff-liberty-ss``.
All other own checks passed.

=================================  ==========================  ==========================
Figure                             journal_bank                journal
=================================  ==========================  ==========================
Setup slack, SS, func              +108.7 ps                   +11.9 ps
Hold slack, FF                     +10.1 ps                    +9.3 ps
Setup slack, SS, shift             +3.20 ns                    +0.89 ns
Static drop, VDD and VSS           0.160%, 0.156%              1.74%, 1.76%
DRC and router markers             0, 0                        0, 0
Cells at synthesis, placed         7,068, 10,016               37,341, 51,312
Power (estimate)                   30.0 mW                     149.7 mW
Spare groups, cells                16, 128                     29, 232
Farthest cell from a spare kind    18.3 um                     24.1 um
Flops on chains, spares included   1,855 of 1,855              10,646 of 10,646
Scan shift simulation              8 of 8 chains               64 of 64 chains
Rules report (a), (b), (c)         0, 0, 0                     0, 0, 0
Flat timing, setup and hold        n/a                         +12.2 ps, +9.2 ps
Clock insertion, flat, SS          n/a                         519.6 ps (limit 600 ps)
Liberty models, worst difference   n/a                         5.15 (FAIL), 2.98, 2.24 ps
=================================  ==========================  ==========================

Worst paths at sign-off (``make worst-paths`` on this run's reports)::

    journal_bank, setup
     +108.7 ps  func  SS  input budget 764 ps into clock gate  wr_valid -> u_input_gate.u_icg/ENA
     +140.3 ps  func  SS  reg to reg     u_read.stage_beat[2][0] -> u_read.rt_crc[6]/D
     +142.0 ps  func  SS  reg to reg     u_read.stage_beat[2][0] -> u_read.rt_crc[15]/D
     +144.4 ps  func  SS  reg to reg     u_read.stage_beat[2][0] -> u_read.rt_crc[0]/D
     +145.4 ps  func  SS  input budget 764 ps  wr_data[189] -> wr_data_q[189]/D
    journal_bank, hold
      +10.1 ps  func,shift  FF  scan input  u_read.rt_crc[3] -> u_read.drain_crc[3]/SI
      +10.5 ps  func,shift  FF  scan input  u_write.cr_slot[0] -> rd_stream_q/SI
      +10.7 ps  func,shift  FF  scan input  u_write.cr_crc[8] -> u_read.g_stream[0].u_stream.entry_slot[2][1]/SI
      +10.7 ps  func,shift  FF  scan input  u_read.rt_data[18] -> u_read.rt_data[31]/SI
      +10.7 ps  func,shift  FF  scan input  u_read.rt_data[47] -> u_read.rt_data[37]/SI
    journal, setup
      +11.9 ps  func  SS  input budget 590 ps  rq_lba[3] -> u_query.u_pipeline.query_end_low[15]/D
      +12.1 ps  func  SS  input budget 590 ps  rq_lba[3] -> u_query.u_pipeline.query_end_low[35]/D
      +12.3 ps  func  SS  input budget 590 ps  rq_lba[3] -> u_query.u_pipeline.query_end_low[45]/D
      +12.6 ps  func  SS  input budget 590 ps  rq_lba[3] -> u_query.u_pipeline.query_end_low[5]/D
      +12.8 ps  func  SS  input budget 590 ps  rq_lba[3] -> u_query.u_pipeline.query_end_low[25]/D
    journal, hold
       +9.3 ps  func,shift  FF  input budget, min 0 ps (clk_reg)  reg_addr[6] -> u_bridge.hold_addr[6]/D
       +9.6 ps  func,shift  FF  input budget, min 0 ps (clk_reg)  reg_addr[7] -> u_bridge.hold_addr[7]/D
      +10.1 ps  func,shift  FF  input budget, min 0 ps (clk_reg)  reg_addr[5] -> u_bridge.hold_addr[5]/D
      +10.1 ps  func,shift  FF  scan input  u_query.alloc_select[8] -> u_query.alloc_select[14]/SI
      +10.1 ps  func,shift  FF  scan input  u_query.alloc_select[18] -> u_query.g_entry[18].u_entry.first_block[3]/SI

The bank is limited in setup by ``wr_valid`` into its input clock gate, and in hold by scan
paths at FF. The top's setup is limited by ``rq_lba[3]`` into the query's end-of-range adders
(``query_end_low``), where release 1.0 was limited by ``rq_lba[5]`` into ``query_near_high`` at
+38.2 ps. Its hold is limited by the register port's address into the ingress of the register
bridge on ``clk_reg``, where release 1.0 was limited by ``in_*`` ports into the ingress skid.

The layout pictures in ``doc/figures`` were drawn from this run's final DEFs. Not part of this
run: the two rehearsals (R16, R17), which ran in the working build on a base with the same
digests, and the landing checks, which ran on the following commits.
