R20: release 1.1, with the top's hand-off models holding every port arc
=======================================================================

Release 1.1 as first cut (R18, repeated as R19) failed one own check: the top's SS Liberty model
gave ``rq_lba[3]`` 5.15 ps more setup slack than the routed design, against the check's 5 ps.
The router's model writer leaves out the internal ``CON`` to ``SN`` arc of the full adder
``FAx1``, through which that path ran (``tools/README.rst``). Two changes were made, both outside
the RTL:

* The top's synthesis keeps ``FAx1`` out (``journal_SYNTH_DONT_USE`` in ``flow/flow.mk``; the
  bank's list is empty and its netlist and layout are unchanged, byte for byte). The top
  synthesizes at 37,881 cells (37,341 before), and the adders map to gates whose arcs the
  writer keeps.
* The new netlist placed differently, and the first sign-off of the new top (working build)
  failed on two items. The tree builder left the ``dr_data`` clock gate
  ``u_drain.u_data_gate.u_icg`` 31.3 um from the root buffer of its tree, so its x1 output drove
  5.6 fF with an 88 ps slew, and the 256 ``dr_data`` registers were clocked 73.8 ps after the
  mean of the port registers (sign-off's limit: 58.8 ps, 5% of the period; R19: 15.5 ps). And
  the scan-enable repair, run with the case lifted on placement estimates, merged the scan
  enables of 95 drain FIFO flops on one ``BUFx5`` net, whose routed slew was 0.356 ns against
  the 0.32 ns limit. ``flow/top_clock_tree.tcl`` now moves a clock gate more than 5 um from the
  one cell it drives beside that cell (one gate moved, 31.3 um), and repairs the scan enables
  with ``-slew_margin 20``. Sign-off's ``slack``, ``electrical`` and ``clocks`` then passed
  (port skew 17.7 ps), and the whole sign-off of the working build passed and was recorded.

The release run
---------------

Release 1.1 was then built and judged by one run of ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 732fd8e, with ``build/`` an empty folder, on sign-off 1.6d. It took
68 minutes::

    PASS signoff-bank (509 s)
    PASS signoff-top (2270 s)
    PASS checks (1261 s)
    PASS handoff (67 s)
    4 passed, 0 failed

Sign-off's verdicts, with the release bars and the record compared::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS journal_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS journal: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The four base files equal the digests in ``runs/base_layout.sha256``, which were written from the
working build before this run. The bank's two equal R18's::

    4966702c61dfdff4c25a978f4d1e293e2aa1e57f9b2c2498ab23d8a8523e54d8  build/journal_bank/6_final.def
    ce80e082a80375f10dddd3d034c3ac13331a4de820f036a5a733091f97bbb899  build/journal_bank/6_final.gds
    8f322a1d13f73d3cefa8c5e696c163e235133020d4111e0c6e2745d25ab01542  build/journal/6_final.def
    a2fdbe4ae4798d1489a0bda0c9971613d96e503fa7d7208569abd50e86993ec8  build/journal/6_final.gds

=================================  ==========================  ==========================
Figure                             journal_bank                journal
=================================  ==========================  ==========================
Setup slack, SS, func              +108.7 ps                   +36.6 ps (R18: +11.9)
Hold slack, FF                     +10.1 ps                    +6.1 ps (R18: +9.3)
Setup slack, SS, shift             +3.20 ns                    +0.89 ns
Port-register clock skew, SS       n/a                         17.7 ps (limit 58.8 ps)
Static drop, VDD and VSS           0.160%, 0.156%              1.74%, 1.76%
DRC and router markers             0, 0                        0, 0
Cells at synthesis, placed         7,068, 10,016               37,881, 52,856
Power (estimate)                   30.0 mW                     149.8 mW
Spare groups, cells                16, 128                     29, 232
Farthest cell from a spare kind    18.3 um                     24.1 um
Flops on chains, spares included   1,855 of 1,855              10,646 of 10,646
Scan shift simulation              8 of 8 chains               64 of 64 chains
Rules report (a), (b), (c)         0, 0, 0                     0, 0, 0
SLVT share                         0.1%                        3.1%
Flat timing, setup and hold        n/a                         +42.9 ps, +6.1 ps
Clock insertion, flat, SS          n/a                         539.7 ps (limit 600 ps)
Liberty models, worst difference   n/a                         SS 1.01, TT 0.59, FF 0.63 ps
Global-route overflow              0                           2 edges (R18: 1)
=================================  ==========================  ==========================

Every own check of ``make checks`` and every check of the hand-off views passed, and their
reports are equal, file for file, to those of the working build. The Liberty checks, in both
modes::

    SS   worst setup difference -1.01 ps at rs_data[5], hold -0.91 ps at rs_data[7]     PASS
    TT   worst setup difference -0.59 ps at dr_data[232], hold -0.51 ps at scan_out[21]  PASS
    FF   worst setup difference -0.63 ps at dr_data[122], hold -0.41 ps at scan_out[24]  PASS

The models' clock insertion equals the routed design's within 0.01 ps at every corner. The
generated pin order equals the committed ``doc/journal_pins.csv``.

Worst paths at sign-off (``make worst-paths`` on this run's reports)::

    journal_bank (build/signoff/journal_bank)
      5 worst setup paths
            slack  mode        corner  group                                         start -> end
         +108.7 ps  func        SS      input port budget 764 ps into clock gate (clk)  wr_valid -> u_input_gate.u_icg/ENA
         +140.3 ps  func        SS      reg to reg (clk)                              u_read.stage_beat[2][0]$_DFF_P_ -> u_read.rt_crc[6]$_DFFE_PP_/D
         +142.0 ps  func        SS      reg to reg (clk)                              u_read.stage_beat[2][0]$_DFF_P_ -> u_read.rt_crc[15]$_DFFE_PP_/D
         +144.4 ps  func        SS      reg to reg (clk)                              u_read.stage_beat[2][0]$_DFF_P_ -> u_read.rt_crc[0]$_DFFE_PP_/D
         +145.4 ps  func        SS      input port budget 764 ps (clk)                wr_data[189] -> wr_data_q[189]$_DFF_P_/D
      5 worst hold paths
            slack  mode        corner  group                                         start -> end
          +10.1 ps  func,shift  FF      reg to reg, scan input (clk)                  u_read.rt_crc[3]$_DFFE_PP_ -> u_read.drain_crc[3]$_DFFE_PP_/SI
          +10.5 ps  func,shift  FF      reg to reg, scan input (clk)                  u_write.cr_slot[0]$_DFFE_PP_ -> rd_stream_q$_DFF_P_/SI
          +10.7 ps  func,shift  FF      reg to reg, scan input (clk)                  u_write.cr_crc[8]$_DFFE_PP_ -> u_read.g_stream[0].u_stream.entry_slot[2][1]$_DFFE_PP_/SI
          +10.7 ps  func,shift  FF      reg to reg, scan input (clk)                  u_read.rt_data[18]$_DFF_P_ -> u_read.rt_data[31]$_DFF_P_/SI
          +10.7 ps  func,shift  FF      reg to reg, scan input (clk)                  u_read.rt_data[47]$_DFF_P_ -> u_read.rt_data[37]$_DFF_P_/SI

    journal (build/signoff/journal)
      5 worst setup paths
            slack  mode        corner  group                                         start -> end
          +36.6 ps  func        SS      input port budget 590 ps (clk)                rq_lba[2] -> u_query.u_pipeline.query_near_low[120]$_DFF_P_/D
          +36.6 ps  func        SS      input port budget 590 ps (clk)                rq_lba[2] -> u_query.u_pipeline.query_near_low[78]$_DFF_P_/D
          +38.2 ps  func        SS      input port budget 590 ps (clk)                rq_lba[2] -> u_query.u_pipeline.query_near_high[138]$_DFF_P_/D
          +38.3 ps  func        SS      input port budget 590 ps (clk)                rq_lba[2] -> u_query.u_pipeline.query_near_high[96]$_DFF_P_/D
          +38.6 ps  func        SS      input port budget 590 ps (clk)                rq_lba[2] -> u_query.u_pipeline.query_near_high[180]$_DFF_P_/D
      5 worst hold paths
            slack  mode        corner  group                                         start -> end
           +6.1 ps  func,shift  FF      reg to reg, scan input (clk)                  u_drain.u_fifo.g_entry[5].word[14]$_DFF_P_ -> u_drain.u_fifo.g_entry[6].word[14]$_DFF_P_/SI
           +7.3 ps  func,shift  FF      reg to reg, scan input (clk)                  u_drain.u_fifo.g_entry[5].word[28]$_DFF_P_ -> u_drain.u_fifo.g_entry[6].word[48]$_DFF_P_/SI
           +7.6 ps  func,shift  FF      reg to reg, scan input (clk)                  u_drain.u_fifo.g_entry[5].word[4]$_DFF_P_ -> u_drain.u_fifo.g_entry[6].word[4]$_DFF_P_/SI
           +7.9 ps  func,shift  FF      reg to reg, scan input (clk)                  u_drain.u_fifo.g_entry[7].word[103]$_DFF_P_ -> u_drain.u_fifo.g_entry[6].word[103]$_DFF_P_/SI
           +8.1 ps  func,shift  FF      reg to reg, scan input (clk)                  u_drain.u_fifo.g_entry[5].word[15]$_DFF_P_ -> u_drain.u_fifo.g_entry[6].word[16]$_DFF_P_/SI

The bank's paths are R18's. The top's setup is now limited by ``rq_lba[2]`` into the query's
near-bound registers (``query_near_low``, ``query_near_high``) at +36.6 ps, where R18 was limited
by ``rq_lba[3]`` into ``query_end_low`` at +11.9 ps. Its hold is limited by scan paths between
drain FIFO entries at FF (+6.1 ps, where the top's routed repair aims at 5 ps), where R18 was
limited by the register port's address into the register bridge at +9.3 ps.

Global routing of the top leaves 2 gcell edges one track over, in the tightest area (216.6,
115.1) to (218.9, 117.4) um where the column meets the corners of banks 1 and 3 (R18: 1 edge);
detailed routing ends with 0 markers. The item ``grt-overflow-top`` stays open.

The layout picture of the top in ``doc/figures`` was drawn from the working build's final DEF,
whose digest equals this run's; the bank's picture is unchanged.

Rehearsals on the R20 base
--------------------------

The ECO stages and the three rehearsal configurations ran in the working build, whose four base
files have the digests above (the ECO stages' base checks passed against them), each a whole
sign-off run with ``--record``, since the top's base changed (39, 8 and 28 minutes, beside
the release run):

==========================  ==============  =====================================  ================
Configuration               Verdict         frozen (added, removed, resized,      Timing (setup,
                                            moved, nets rerouted)                  hold)
==========================  ==============  =====================================  ================
rehearsal_revision          SIGNOFF PASS    0, 0, 0, 0, 4                          +36.6, +6.1 ps
rehearsal_bank              SIGNOFF PASS    0, 0, 0, 0, 8                          +108.4, +10.1 ps
rehearsal_bank_top          SIGNOFF OPEN    stops (see below)                      +36.6, +6.1 ps
==========================  ==============  =====================================  ================

``equiv`` and ``rtl`` passed in all three (in the revision rehearsal 692 of 692 outputs and
10,641 of 10,644 registers proved equal to the RTL; in the bank rehearsal 331 of 331 outputs and
1,691 of 1,851 registers). Mutants scored 93.3% (control 90.0%) in the revision rehearsal and
90.0% (control 100%) in the bank rehearsal, with its bank-level bench. The rules reports of the
ECO databases stayed at 0, 0, 0. The revision rehearsal's figures were recorded anew; the bank
rehearsal's equal R19's. The bank rehearsal's top configuration passed its 29 other checks,
``levels`` on the changed bank's report among them, and is SIGNOFF OPEN on ``frozen`` alone, with
the same stop as before, on sign-off 1.6d::

    OPEN  frozen       0 of 1 items passed, 9 s
            error run: frozen.start is the final layout itself

The row ``rehearsal_bank_top:frozen`` in ``signoff/pending`` stays, with the ECO stage's base
check standing in. A run that is not SIGNOFF PASS writes no figures with ``--record``, so
this configuration's figures were renewed by a partial run of the checks that give them
(``--record --only bench,size,design,placement,routing,power,slack,exceptions,constrained,record``,
9 passed, 20 figures written, equal to the top's). A whole run of the configuration without ``--record`` then
compared them: ``record`` 22 of 22 passed, and the verdict was SIGNOFF OPEN with 30 passed and
``frozen`` open alone.

The hook cases
--------------

``make hooks-bad-bank hooks-bad-top`` ran on the working build's databases with two new cases:
a placement blockage over the whole bank core (``spare cells: no free place for a group near
15.613 7.02 um``), and, on the globally placed top with the revision ties set free again, a
blockage beside the reader of bit 0 (``revision ties: no free row beside _47260_ for bit 0``).
The same case without the blockage runs the hook to its end. On the floorplan database the
second case would prove nothing, because every cell stands at the origin there and bit 0 finds
no free row even unbroken. Nine of the ten stop conditions now fail on a bad input; a missing
master has none, since a database's masters can be neither removed nor renamed.
