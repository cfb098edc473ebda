R31: the header SRAM and commit log arbiters mended, and the top laid out again
===============================================================================

The header SRAM and the commit log granted reads only in cycles without a write, and nothing
bounded a run of writes. A stream of one-beat framing-error commands writes a command header and
a commit record in nearly every cycle, so the drain's commit-log and sector-record reads, the
serve's stored-CRC read and ``MEM_READ`` waited until the stream paused. Data, order and CRC
stayed right; the drain's Throughput rules broke. The locked bench's framing run now drives such
streams behind and among good commands, and failed on the RTL before the change.

This run takes the mend through a new layout of the top, the top's sign-off in both grades, the
bank's sign-off in both grades, both rehearsals, the own checks and the hand-off views. The
bank's RTL and constraints did not change. Every run was made on a new machine, in checkouts of
their own whose builds gave the digests below.

The mend
--------

Each port registers ``read_waiting`` when a read is refused for a write. At the commit log the
commit tracker appends nothing in a cycle with ``read_waiting``, so the read is granted then. At
the header SRAM the header writer opens no command in a cycle in which a command header meets a
waiting read (``header_room`` low, from registers only); sector records keep their priority,
since CRC reports come at least 16 cycles apart. A read is then refused in at most four cycles in
a row at the header SRAM and in at most one at the commit log. Each port asserts its bound
(``read_wait_bound``). A first beat is held by the mend only right behind a command that ends in
its first beat, which is a framing error.

Bench runs before the layout (the simulator, working tree, ``+period_ns`` 1.176 and 1.0):

* The framing run failed on the RTL before the change in both grades with 3 errors, first
  "drain idle while dr_ready is high and committed data waits" at clk edge 19060 (850 MHz) and
  19118 (1 GHz). It passes on the mended RTL in both grades.
* All twelve runs of the bench pass in both grades with ``INDEX_ENTRIES`` 20 and on a copy at
  12, 48 runs in all, and no assertion fires.
* Every ``FIGURE`` line of the twelve runs in both grades equals that of the RTL before the
  change: ingress and drain rates 100.00%, L_d 19, L_c at most 6, the longest serve hold 762
  cycles.
* Each assertion was seen to fail: with both ports as before, the framing run trips the commit
  log's ``read_wait_bound`` at 850 MHz and at 1 GHz; with the commit log mended alone, it trips
  the header SRAM's.

Not run: three directed cases of the defect as stimulus of their own (a good command followed by n
one-beat framing errors with the offer time of its first drain beat, ``dr_ready`` at 80% among
framing errors, and ``dr_ready`` low for 3 cycles after the first drain beat of the first of two
good commands with framing errors right behind the second). The locked framing run's streams
cover the first two kinds; the third stands on the bench's drain-run checks in its random runs.

Layout
------

The top ran again from synthesis (``make top-final``): 38,328 cells after synthesis (38,393 at
R30), 52,646 placed and routed (51,676), cell area 7,998.3 um2 (7,907.6). The flow's report at
the final stage, with the 1 GHz constraints: setup +27.4 ps at SS, hold +14.8 ps at SS and
+5.9 ps at FF. Global routing leaves 3 gcell edges one track over at (220.0, 99.2),
(220.0, 99.8) and (220.6, 115.7) um, the corner of bank 3 where the east arm leaves the column,
as at R30; detailed routing ends at 0 markers. The candidate's layout (R30) had first been
rebuilt on this machine from commit cd41a0c, and gave R30's four digests byte for byte.

Sign-off
--------

Sign-off 1.6d, each run with ``--record`` in its checkout::

    SIGNOFF PASS journal_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS journal_bank_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS journal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS journal_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    journal       power_mw 111.62 (at most 119.56)
    journal_1ghz  power_mw 130.92 (at most 140.33)

The bank's runs gave R29's figures again (21.61 and 25.34 mW). The first runs of both top
configurations were started before the bank's runs had written their reports, and ``power`` and
``ir`` stopped with "there is no file build/signoff/journal_bank/report.json"; they were ended
and run again once the bank's reports stood. The first run of ``rehearsal_revision`` met the same
error and was run again on its own.

Power
-----

In mW, at R27 (release 2.1), at R30 (the candidate before the mend) and now:

============  ======  ======  ======  ==========  =======  =======  ===========================
Level, grade  R27     R30     R31     R31 macros  R30 own  R31 own  R31 clock, seq., comb., leak.
============  ======  ======  ======  ==========  =======  =======  ===========================
top, 850 MHz  149.45  111.35  111.62  93.55       17.80    18.07    3.85, 8.45, 5.77, 0.29
top, 1 GHz    175.42  130.62  130.92  109.71      20.90    21.21    4.52, 9.93, 6.76, 0.29
============  ======  ======  ======  ==========  =======  =======  ===========================

The block draws 25.3% less than R27 at 850 MHz and 25.4% at 1 GHz. The top's own cells draw
0.27 and 0.31 mW more than at R30, most of it in the clock and sequential parts of a layout with
970 more cells. The static drop is 1.27% (8.91 mV) and 1.49% (10.4 mV), against limits of 2.0%
and 2.2%.

Timing
------

=============================  ===============  ===============
Figure                         top, 850 MHz     top, 1 GHz
=============================  ===============  ===============
setup at SS (func)             +113.2 ps        +27.2 ps
hold at FF                     +6.3 ps          +6.3 ps
mean clock arrival at SS       445.1 ps         same
flat insertion, latest sink    510.4 ps at SS   same
flat timing, setup at SS       +120.7 ps        +34.7 ps
flat timing, hold at FF        +1.3 ps          +1.3 ps
=============================  ===============  ===============

Setup at SS in the 1 GHz grade keeps more than 20 ps, and hold at FF is above the ECO stage's
margin of 5 ps. The latest flat sink is a drain FIFO register (``u_drain.u_fifo.g_entry[4]``,
472.3 ps at R30), within the limit of 600 ps. The five worst paths (``make worst-paths``)::

    journal, 850 MHz: setup +113.2 ps  rq_lba[2] -> u_query.u_pipeline.query_last_block[4]
                             +114.5 ps  rq_lba[18] -> u_query.u_pipeline.query_near_high[160]
                             +114.6 ps  rq_lba[18] -> query_near_high[202], [34], [76]
                      hold   +6.3 ps    in_lba[12] -> u_skid.g_entry[1].word[285] (input budget)
                             +7.1 ps    in_lba[12] -> u_skid.g_entry[0].word[285]
                             +9.5 ps    u_query.alloc_select[8] -> alloc_select[11]/SI
                             +10.1 ps   u_query.u_engine.rs_data[245] -> g_entry[12] slot_base[0]/SI
                             +10.1 ps   u_query.u_engine.rs_data[242] -> rs_data[237]/SI
    journal, 1 GHz:   setup +27.2 ps   rq_lba[2] -> u_query.u_pipeline.query_last_block[4]
                             +28.5 ps   rq_lba[18] -> u_query.u_pipeline.query_near_high[160]
                             +28.6 ps   rq_lba[18] -> query_near_high[202], [34], [76]
                      hold   as at 850 MHz

Function
--------

Coverage 99.2% of lines and 98.7% of branches at 850 MHz (99.1% and 98.5% at 1 GHz), mutants
90.0% of all (27 of 30) and 90.0% of control (18 of 20) in both grades. The twelve bench runs
pass (16 of 16 items of the bench check), and so do the gate-level runs, 24 of 24. The mutants
drawn changed with the RTL. The survivors:

* the header port's ``sram_ce`` stuck at 1 (power only, review table, SRAM wrapper enables);
* ``u_bridge.core_rst_n`` stuck at 1 in ``acc_valid``: S-7;
* ``next_slot`` bit 4 inverted in ``u_bank3``'s stream 0: the third entry of a bank stream,
  S-1. A copy of ``bank_stream`` whose third entry's slot bit 4 is inverted on each push fails
  the bank's bench of record (``test=traffic``, 201 errors) and passes its workload and reset
  runs;
* the block compare of the overflow filter's discard release inverted: S-8;
* ``commit_select`` of entry 17 stuck at 1: S-6.

No new kind of survivor; none lies in the new logic.

Own checks
----------

``make checks`` on the final databases, with sign-off's parasitics, passed every check: rules
reports 0, 0, 0 at both levels; widest plain channel 0.16 um; flat insertion at most 510.4 ps at
SS and 292.5 ps at FF (limit 600); flat timing setup +120.7 ps (850 MHz) and +34.7 ps (1 GHz) at
SS, hold +1.3 ps at FF in both grades; spare groups within 24.2 um at the top; 10,650 of 10,650
flops on chains at the top (two more than R30, the ports' ``read_waiting``) and 1,859 of 1,859 in
the bank; 64 of 64 top chains and 8 of 8 bank chains in the scan shift simulation; the top's
bench on the bank's netlist 24 of 24.

Hand-off
--------

``make handoff`` wrote the views of the new top and passed every check in both grades (the same
figures in each)::

    SS   worst setup difference -1.02 ps at dr_data[87], hold -0.86 ps at dr_data[96]    PASS
    TT   worst setup difference -0.66 ps at rq_lba[16], hold -0.53 ps at rs_data[29]     PASS
    FF   worst setup difference -0.64 ps at scan_out[0], hold -0.37 ps at dr_lba[9]      PASS

The pin order (``doc/journal_pins.csv``) did not change.

Rehearsals
----------

Both rehearsals ran on the new base, whose four files equal the digests below, with their
patches as they were (neither touches the SRAM ports; both still apply). The revision
rehearsal's ECO changed 4 nets and the bank rehearsal's 8 nets a copy, as before.

==============================  ==========  =========================================  ===============
Configuration                   Verdict     Items                                      Setup, hold
==============================  ==========  =========================================  ===============
rehearsal_revision              PASS        30 passed; frozen 0 changes                +113.2, +6.3 ps
rehearsal_revision_1ghz         PASS        30 passed; frozen 0 changes                +27.2, +6.3 ps
rehearsal_bank                  PASS        29 passed; frozen 0 changes                +106.4, +10.1 ps
rehearsal_bank_1ghz             PASS        29 passed; frozen 0 changes                +44.4, +10.1 ps
rehearsal_bank_top              PASS        29 passed; no frozen check                 +113.2, +6.3 ps
rehearsal_bank_top_1ghz         PASS        29 passed; no frozen check                 +27.2, +6.3 ps
==============================  ==========  =========================================  ===============

The rows of ``runs/signoff.csv`` were written by these runs and by the four level runs, each in
its checkout, and merged into one file; the bank's and the bank rehearsal's rows did not change.

Digests
-------

The bank's two files are R29's. The top's::

    c4f26e908de9eeef664cc469def272d7795949f33ad29cf239dbd32a048043f2  build/journal/6_final.def
    c8f5b6127e2c2fd81ce95ae875835ff97de142ea5656abe402672bcd06524501  build/journal/6_final.gds

Each checkout's build rebuilt the top's final stage from the copied databases and gave these
digests again.

Landing checks
--------------

``make test`` through ``.ci/run`` on a clean clone of commit 10b4bd6 (the RTL, bench,
constraints and flow of this run) with an empty HOME: 20 passed, 0 failed, in 17 min 16 s; and
on a clean clone of commit 4f2e73e, after the documents and records of this run: 20 passed,
0 failed, in 18 min 48 s.

Not run
-------

The release run, so release 2.1 stays the current release. The three directed cases of the defect
(above).
