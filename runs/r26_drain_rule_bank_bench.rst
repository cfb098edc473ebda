R26: the drain-run rule, the bank's bench of record and a bank netlist in the top
=================================================================================

Release 2.0 signed off the 850 MHz grade only. On the same layout the 1 GHz grade failed one run
of the locked bench, and the bank's mutants passed at the fewest that pass because the bank's
design bench was the top's. This run mends both on the working build, whose base layout equals
the 2.0 digests, and records the bank's figures again before the release run.

The drain-run rule
------------------

The interface's throughput rule (section Drain) said that once a run of committed sectors is
offered, ``dr_valid`` stays high while committed unsent sectors remain. A command's first beat
comes L_d = 19 cycles after its commit record, so when the next command commits less than 19
cycles before the run's last beat, no design can offer it in time. The reference model took
"committed" from the index's visibility bound (``commit_hi``, 24 edges after the last beat
leaves the skid), which hid the case except where a commit landed within about 17 cycles of a
run's end. The RTL was not at fault, and the sustained rate is not touched: the gap arises only
when the drain has caught up with the ingress.

The rule now says that a run continues into the next command once that command's first beat is
due, L_c + L_d = 9 + 19 = 28 cycles after its last beat transfers on the ingress, later by the
cycles that the skid holds it. The model's ``run_continues`` takes a bound of its own for this,
``drain_due``, counted from ``leave_of_last`` (the edge at which the skid has popped the last
beat, a+1 for a beat transferred at edge a with ``in_tready`` high), so its due edge is a+28.
``commit_hi`` and ``commit_edge_hi``, which also judge stall answers, are as they were. A
command already under way always counts as continuing, so the first beats of every command are
still checked for gaps. The whole diff of the model is quoted in the release 2.1 record.

Two bad copies of the drain engine show that the gap and starve checks still fail
(``make drain-rule-bad``, in the landing checks as ``ci-drain-rule``):

=================================================  ============================  =============================
Copy                                               Run                           Messages at 1.176 and 1.0 ns
=================================================  ============================  =============================
``dr_valid`` low for one cycle inside a command    ``test=workload``             gap and starve, edges 2280
                                                                                 and 2326
first beat of a late-committing command 4 cycles   ``test=reset_both +seed=23``  gap (and starve), edges 5018
after it is due                                                                  and 18878
=================================================  ============================  =============================

The base RTL passes both runs in both grades (``make drain-rule``). The late copy shows only
where a run ends inside a window of 2 to 3 cycles, which ``workload`` and ``ring`` never reach,
so the target names a seed at which it does.

Seed sweep
----------

``make bench-sweep`` ran seeds 1 to 60 of six runs in both grades, on the model as committed
before (51c9a89) and after the correction:

============  ===================  ===================  =========  =========
Run           before, 1.176 ns     before, 1.0 ns       after,     after,
                                                        1.176 ns   1.0 ns
============  ===================  ===================  =========  =========
reset_both    4 gap                14 gap (4 starve)    0          0
reset_core    4 gap                7 gap (4 starve)     0          0
random        11 reach             3 gap (1 starve),    11 reach   11 reach
                                   11 reach
workload      0                    0                    0          0
ring          0                    0                    0          0
serve         0                    0                    0          0
============  ===================  ===================  =========  =========

After the correction the only failures are the ``random`` run's reach check ("random run did not
reach serve, stall, miss and discard"), at seeds 4, 7, 14, 15, 24, 27, 38, 40, 44, 51 and 54 at
1.176 ns and 4, 15, 18, 20, 29, 32, 36, 37, 47, 49 and 60 at 1.0 ns. Serve, stall and miss are
counted in all 22, so the missed answer is the discard. The configured seeds 1 and 2 are among
the 49 that reach every answer. This is a weakness of the locked bench and stays as it is.

The bank's bench of record
--------------------------

``tb/bank_tb.sv`` drives one bank on its own ports and compares it in every cycle with a cycle
model of the bank, besides its checks of the interface: report latency, slot and CRC-32C,
returned beats and CRC, the drain credit rule, outputs that hold between events, and outputs low
from the second edge of each reset. It checks the latencies that the top is sized on: a credit
meets its beat on ``rt_*`` 5 or 6 cycles later (2,093 credits at 5 and 855 at 6 in the traffic
run), and a first beat comes no earlier than 6 cycles after ``rd_valid`` (reached once in the
traffic run and 29 times in the reset run). It is now the bank's design bench in both grades,
with three runs: ``workload``, one sector written and one read every 64 cycles, a bank's share of
the sustained traffic, which gives the bank's power; ``traffic``; and ``reset``. The three take
under 0.1 s each in Verilator.

Sign-off's extra bench must be another bench of the same top, so the top's bench can no longer
stand among the bank's benches. It tests the banks inside the top's sign-off.

============================================  =========================  =========================
Figure (same draw of mutants)                 release 2.0, top's bench   R26, bench of record alone
============================================  =========================  =========================
bank mutants, all                             26 of 30 (86.7%)           30 of 30, both grades
bank mutants, control                         20 of 20                   20 of 20, both grades
bank coverage, lines and branches             98.2%, 98.6%               100%, 100%
bank rehearsal mutants, all                   25 of 30 (83.3%)           30 of 30
bank rehearsal coverage                       98.3%, 98.7%               100%, 100%
bank gate-level runs                          12 of 12 at 850 MHz        3 of 3 in both grades
bank power, 850 MHz and 1 GHz (estimate)      29.90, 35.24 mW            29.72, 34.89 mW
bank drop at 850 MHz, VDD and VSS             0.147%, 0.163%             0.147%, 0.164%
============================================  =========================  =========================

A copy of ``bank_read`` that returns every beat one cycle late fails the workload run with
"drain beat 0 of slot 0 7 cycles after its credit (5 or 6)" (``make bank-bench-late-bad``). The
bank rehearsal's test of ``rd_ready`` around a reset is now a patch of the bench of record
(``tests/cases/eco_bank_ready_bench.patch``), applied to the rehearsal's copy after its RTL
patch. The patched bench passes on the patched RTL and fails on the base RTL with "rd_ready 11
after the second edge with rst_n high, expected 00".

A bank netlist inside the top
-----------------------------

Sign-off simulates a hardened block as its RTL inside the top: a ``model`` given for the
``journal_bank`` macro was not read by the top's gate-level runs, whose build still compiled
the bank's RTL. An own check stands in. ``make check-top-bench-netlist`` writes the bank's
netlist from its routed database, names every cell's RVT twin and gives each flop output 5 ps
(``scripts/sim_netlist.py``), and runs all 12 runs of the top's bench in both grades on the
top's RTL with that netlist in the bank's place, from random register contents. All 24 passed
with the corrected model. On a netlist with one XOR2 turned into an XNOR2 the workload run fails
with 2,010 errors (``make check-top-bench-netlist-bad``, on the placed bank in the landing
checks).

Sign-off
--------

All on sign-off 1.6d in the working build:

===================================  ============================================================
Run                                  Result
===================================  ============================================================
journal_bank, journal_bank_1ghz      SIGNOFF PASS (``--record``), 28 passed
rehearsal_bank, rehearsal_bank_1ghz  SIGNOFF PASS (``--record``), 29 passed
journal, journal_1ghz                design and bench pass (16 of 16 items)
journal_1ghz coverage and mutants    99.06% lines, 98.47% branches; 28 of 30 (93.3%), control
                                     18 of 20 (90.0%)
journal_1ghz gate-level runs         24 of 24
===================================  ============================================================

The records of the four bank configurations were written again. Their power moves by 0.6% and
1.0%, and the bench figures of the top's bench are gone from the bank's rows. The top's rows
were not renewed, since four banks move its power by under 1%.

Not run here: the top configurations and the revision rehearsal whole, which the release run
does. Weaknesses found:

- The bank's cycle model follows the RTL's cycle behaviour, so any change within the interface's
  rules needs the model changed with it, as the rehearsal's bench patch does.
- The 3 cycles between the specification's L_c of 9 and the measured 6 or 7 can hide a drain gap
  that short, and the bench's gap check allows one cycle more than the interface note.
- The late drain copy is seen only at one seed of ``reset_both``, and the traffic run reaches the
  earliest first beat only once.
- The sweep's table reads only the first 25 errors that the bench prints in a run.
