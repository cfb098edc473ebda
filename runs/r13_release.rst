R13: release run from a clean checkout
======================================

Release 1.0 was built and judged by one run of ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 4be6376, with an empty ``build/``. It rebuilt both levels from the RTL
to GDS, ran sign-off with its release bars on the bank and then on the top, ran the own checks
on the routed databases and built the hand-off views with their checks. It took 66 minutes::

    PASS signoff-bank (438 s)
    PASS signoff-top (1967 s)
    PASS checks (1506 s)
    PASS handoff (58 s)
    4 passed, 0 failed

Sign-off's verdicts, with the record compared::

    SIGNOFF PASS journal_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS journal: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       22 of 22 items passed

Every figure equals that of R10 and R12, whose layouts the run rebuilt exactly.

=================================  ==================================  ==================================
Figure                             journal_bank                        journal
=================================  ==================================  ==================================
Setup slack, SS, func              +106.1 ps                           +38.2 ps
Hold slack, FF                     +9.9 ps                             +6.1 ps
Setup slack, SS, shift             +3.19 ns                            +0.88 ns
Static drop, VDD and VSS           0.149%, 0.159%                      1.74%, 1.76%
DRC and router markers             0, 0                                0, 0
Power (estimate)                   29.9 mW                             149.6 mW
Cells at synthesis, placed         7,068, 9,997                        37,053, 51,955 (65,256 all levels)
Coverage, lines and branches       98.2%, 98.6%                        99.4%, 99.0%
Mutants, all and control           26 of 30, 20 of 20                  28 of 30, 18 of 20
Ingress, drain, stall (workload)   100.00%, 100.00%, 10.95%            100.00%, 100.00%, 10.95%
=================================  ==================================  ==================================

The own checks::

    rules, bank   (a) 0  (b) 0 of 3702 padded cells  (c) 0 of 3788 pieces on M6/M7      PASS
    rules, top    (a) 0  (b) 0 of 24051 padded cells (c) 0 of 31911 pieces on M6/M7     PASS
    SLVT          journal_bank 0.1%, journal 2.7% (limit 32%)                          PASS
    channels      widest plain channel 0.16 um (limit 12 um)                           PASS
    insertion     SS max 508.5 ps, FF max 271.3 ps, flat from clk (limit 600 ps)       PASS
    flat timing   func SS setup +41.3 ps, func FF hold +4.3 ps, shift met              PASS
    scan shift    bank 8 of 8 chains, top 64 of 64 chains                              PASS

The hand-off checks: the GDS holds the four bank copies with layout and the 18 SRAM cells as
empty abstracts; the LEF abstract equals the routed DEF in 1,263 pins and 1,513 shapes with
every reserved track open; the SS Liberty models of both modes differ from the routed timing by
at most 1.14 ps in setup (``dr_data[131]``) and 0.69 ps in hold (``scan_out[24]``); the pin order
equals the DEF in 1,261 rows. The TT and FF models were written but not checked against routed
timing.

One target of the project's own stays open in ``signoff/pending``: global routing of the top
leaves 2 gcell edges one track over before detailed routing (R12). Sign-off's release bars do
not read that row, so the release passed with it listed.
