R15: base layout of release 1.1, with spare groups and revision ties
====================================================================

The base of release 1.1 takes three changes at once: spare-cell groups at both levels (section
Spare cells of the specification), the revision byte of ``ID`` from a tie-cell pair per bit, and
the bank's views and routed ECO on the open extractor's SPEF (R14). Each level was rebuilt from
synthesis in the working build at commit 77d6b7d and its successors, with four threads.

The first sign-off run of the bank failed in two places, both from the merge. The bench list of
the bank's design file lacked the revision wrapper, so the bench could not be built. The
electrical check found 13 pins over the 0.32 ns slew limit on the scan-enable tree, whose
buffers now reach the spare groups::

    fail slew/func/SS: 13 pins over; worst rebuffer639/A 0.4346 ns (at most 0.32)

The routed ECO of R14 repaired setup and hold only, while the one before it also repaired the
design rules with the case on ``scan_en`` lifted. ``repair_design`` was put back ahead of the
timing repair, and the next run passed every check but the record, whose wire length had moved
with the spares. A run with ``--record`` then gave SIGNOFF PASS and renewed the bank's rows.

==================================  ===================  ===================
Figure                              R13 (release 1.0)    R15
==================================  ===================  ===================
bank setup, SS (sign-off)           +106.1 ps            +108.7 ps
bank hold, FF (sign-off)            +9.9 ps              +10.1 ps
bank cells, placed                  9,997                10,016
bank spare groups, cells            none                 16, 128
top setup, SS (flow, final)         +37.4 ps             +14.0 ps
top hold, FF (flow, final)          +5.3 ps              +9.2 ps
top setup, SS (sign-off)            +38.2 ps             +11.9 ps
top hold, FF (sign-off)             +6.1 ps              +9.3 ps
top power (estimate)                149.6 mW             149.7 mW
top cells at synthesis              37,053               37,347
top cells, final                    51,955               51,312
top spare groups, cells             none                 29, 232
top global-route overflow           2 edges              1 edge
==================================  ===================  ===================

The top lost setup margin at the routed stage. Its worst path now ends in the query pipeline
(``query_last_block``), and synthesis of the RTL with the revision wrapper gave another LVT and
RVT mix (288 more cells). The remaining overflow edge lies at (220.6, 115.7) um, where the column
meets the corners of banks 1 and 3, and detailed routing ends at 0 markers.

The base digests in ``runs/base_layout.sha256`` were written from this build (``make
base-digests``). The GDS of both levels is written without dates (R14), so a clean build of the
same commit must give the same four digests; that is not yet shown by a clean run.

The top's whole sign-off run with ``--record``, after the bank's, gave::

    SIGNOFF PASS journal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not run at the time of this record: the own checks on the routed databases (flat timing,
insertion, scan shift of the top, spread and chain checks), the hand-off views, and a clean
release run.
