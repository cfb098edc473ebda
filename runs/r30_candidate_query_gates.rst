R30: the query pipeline's stage gates on the candidate layout
=============================================================

Trial T4 of R28 gated the query pipeline's three data stages after the query register, each on
the valid bit of the stage before it, and saved 0.65 mW at the top. It came after the R29
candidate had been signed off. This run took the trial's RTL (``runs/r28_query_stage_gates.patch``
on commit ee2b9a3) through the top's sign-off in both grades, the own checks and the rehearsals,
in checkouts of their own whose builds gave the same digests. Every configuration passed, so the
change was taken into the candidate on main. The bank does not change: its layout, digests and
records are R29's. The committed ``query_pipeline`` differs from the one that was signed off by
one comment line, which says that only the query register loads every cycle.

Sign-off
--------

Sign-off 1.6d, each run with ``--record`` in its checkout::

    SIGNOFF PASS journal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS journal_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    journal       power_mw 111.35 (at most 119.56)
    journal_1ghz  power_mw 130.62 (at most 140.33)

The bank's runs of R29 stand (21.61 and 25.34 mW, SIGNOFF PASS).

Power
-----

In mW, before (R27, release 2.1), at R29 and with the stage gates (R30):

============  ======  ======  ======  ==========  =======  =======  ===========================
Level, grade  R27     R29     R30     R30 macros  R27 own  R30 own  R30 clock, seq., comb., leak.
============  ======  ======  ======  ==========  =======  =======  ===========================
top, 850 MHz  149.45  112.00  111.35  93.56       19.18    17.80    3.67, 8.42, 5.70, 0.28
top, 1 GHz    175.42  131.37  130.62  109.71      22.52    20.90    4.32, 9.90, 6.69, 0.28
============  ======  ======  ======  ==========  =======  =======  ===========================

The block draws 25.5% less than R27 at 850 MHz and 25.5% at 1 GHz. The static drop is 1.27%
(8.9 mV) and 1.49% (10.5 mV), against 1.75% and 2.05% at R27 and limits of 2.0% and 2.2%.

Timing
------

=============================  ===============  ===============
Figure                         top, 850 MHz     top, 1 GHz
=============================  ===============  ===============
setup at SS (func)             +121.0 ps        +35.0 ps
hold at FF                     +5.9 ps          +5.9 ps
clock slew at typical          44.9 ps          same
mean clock arrival at SS       413.1 ps         same
cells, synthesis               38,393           same
cell area                      7,907.6 um2      same
=============================  ===============  ===============

Setup at SS in the 1 GHz grade keeps more than 20 ps. Hold at FF is +5.9 ps on an input port
path, above the ECO stage's margin of 5 ps. The five worst paths::

    journal, 850 MHz: setup +121.0 ps  rq_count[4] -> u_query.u_pipeline.query_last_block[5]
                             +123.4 ps  rq_lba[33] -> query_near_low[125], [209], [41]
                             +123.4 ps  rq_lba[7] -> query_near_low[46]
                      hold   +5.9 ps    in_lba[15] -> u_skid.g_entry[0].word[288] (input budget)
                             +6.0 ps    in_lba[15] -> u_skid.g_entry[1].word[288]
                             +6.7 ps    in_lba[4] -> u_skid.g_entry[0].word[277]
                             +6.9 ps    in_tdata[224] -> u_skid.g_entry[0].word[224]
                             +8.2 ps    in_lba[18] -> u_skid.g_entry[1].word[291]
    journal, 1 GHz:   setup +35.0 ps   rq_count[4] -> u_query.u_pipeline.query_last_block[5]
                             +37.4 ps   rq_lba[33] -> query_near_low[125], [209], [41]
                             +37.4 ps   rq_lba[7] -> query_near_low[46]
                      hold   as at 850 MHz

Function
--------

Coverage 99.4% of lines and 99.0% of branches at 850 MHz (99.1% and 98.5% at 1 GHz), mutants
90.0% of all and 90.0% of control in both grades, with the survivors of R29 and no new one. The
bench and gate-level runs pass, 12 of 12 and 24 of 24.

Own checks
----------

``make checks`` on the trial's databases, with the trial's sign-off parasitics, passed every
check: rules reports 0, 0, 0; SLVT 2.2% at the top; widest plain channel 0.16 um; flat insertion
at most 472.3 ps at SS (limit 600); flat timing setup +117.3 ps (850 MHz) and +31.3 ps (1 GHz) at
SS, hold +4.9 ps at FF; spare groups within 24.1 um; 10,648 of 10,648 flops on chains; 64 of 64
top chains and 8 of 8 bank chains in the scan shift simulation; the top's bench on the bank's
netlist 24 of 24. The landing checks passed on the same RTL, 20 of 20.

Hand-off
--------

``make handoff`` wrote the views of the trial's top and passed every check in both grades::

    SS   worst setup difference -1.03 ps at dr_lba[14], hold -0.88 ps at rs_count[0]     PASS
    TT   worst setup difference -0.64 ps at scan_out[17], hold -0.44 ps at dr_data[141]   PASS
    FF   worst setup difference -0.72 ps at rq_lba[3], hold -0.37 ps at dr_data[240]     PASS

Rehearsals
----------

Both rehearsals ran on the trial's base, whose top files equal the digests below, with their
patches as they were (neither touches the query pipeline). The revision rehearsal's ECO changed
4 nets and the bank rehearsal's 8 nets a copy, as before.

==============================  ==========  =========================================  ==========
Configuration                   Verdict     Items                                      Setup, hold
==============================  ==========  =========================================  ==========
rehearsal_revision              PASS        30 passed; frozen 0 changes                +121.0, +5.9 ps
rehearsal_revision_1ghz         PASS        30 passed; frozen 0 changes                +35.0, +5.9 ps
rehearsal_bank                  PASS        29 passed; frozen 0 changes                +106.4, +10.1 ps
rehearsal_bank_1ghz             PASS        29 passed; frozen 0 changes                +44.4, +10.1 ps
rehearsal_bank_top              PASS        29 passed; no frozen check                 +121.0, +5.9 ps
rehearsal_bank_top_1ghz         PASS        29 passed; no frozen check                 +35.0, +5.9 ps
==============================  ==========  =========================================  ==========

Two runs had to be made again. The first run of ``rehearsal_revision`` was ended by the kernel's
out-of-memory killer 196 s in, while five sign-off runs and the landing checks ran at once. The
first run of ``rehearsal_bank_top`` failed ``levels`` ("no run of its own has judged this GDS"):
the bank rehearsal's ECO stage had been run again without its bank configurations, and the new
GDS of the changed bank was not the one that their runs of R29 had judged. After the bank
configurations ran again on that GDS, the top configurations read their reports.

Digests
-------

The bank's two files are R29's. The top's::

    8cad898fe862f8801f002e237b859aa72283a5e4ee9921695aeb1748070de037  build/journal/6_final.def
    91dc8cc11fab0a27187ade768f748f7ec78aa7eb03a2aedf21cf0b14e83ad0a9  build/journal/6_final.gds

Not run
-------

The release run, and ``make handoff-checks-bad``, as at R29.
