R17: metal-only rehearsal of the bank, ready held one cycle longer
===================================================================

The rehearsal changes the bank, not for release: each read stream holds ``rd_ready`` low for
one more cycle after the bank's internal reset, from a new register ``reset_late``. In the layout
this takes one spare flop and two spare AO22 cells in every bank copy (``spare_13_flop``,
``spare_13_mux``, ``spare_11_mux``). The RTL patch and its reason stand in
``tests/cases/eco_bank_ready_rtl.patch``, the edit list in ``tests/cases/eco_bank_ready.tcl``.
``make rehearsal-bank`` checks the rebuilt base of both levels against the released digests,
synthesizes the patched copy at both levels, applies the edits to the routed bank, routes the
changed nets, writes the bank's GDS and views and merges the top's GDS with the changed bank.
The run was made in the working build at commit 3782b9e with four threads.

The top's bench cannot see the change, because the top requests nothing from a bank within
cycles of its reset. The first sign-off run therefore failed on mutants (25 of 30, 83.3%), with
the new register among the survivors::

    survivor 10 (all): rtl/bank_read.sv:55: u_read.reset_late stuck at 0
    survivor 2 (all): rtl/bank_stream.sv:95: bit 0 of a constant inverted in 'ready <= 1'b0;'

An RTL assertion on the bank's ports did not help, since sign-off simulates mutants without
assertions. A bench of the bank alone (``tests/cases/eco_bank_ready_tb.sv``) now checks
``rd_ready`` around every reset and is run by the rehearsal's sign-off as an extra bench. It
passes on the patched RTL and fails on the base RTL at the cycle that the change moves (``make
rehearsal-bank-bench-bad``)::

    BENCH FAIL cycle 6: rd_ready 11, expected 00 after the second edge with rst_n high

The ECO stage reported 8 nets changed and no violation after detailed routing.

===============================  ===================  ===================
Figure                           base (R18)           rehearsal
===============================  ===================  ===================
bank frozen: cells added         n/a                  0
bank frozen: cells removed       n/a                  0
bank frozen: cells resized       n/a                  0
bank frozen: cells moved         n/a                  0
bank frozen: nets rerouted       n/a                  8
bank equiv, rtl                  PASS, PASS           PASS, PASS
bank setup, SS (sign-off)        +108.7 ps            +108.4 ps
bank hold, FF (sign-off)         +10.1 ps             +10.1 ps
bank mutants caught              26 of 30             27 of 30 (25 by the top's bench alone)
bank rules report (a), (b), (c)  0, 0, 0              0, 0, 0
top rules report (a), (b), (c)   0, 0, 0              0, 0, 0
top setup, SS (stage report)     +14.0 ps             +14.0 ps
top hold, FF (stage report)      +9.2 ps              +9.2 ps
bank verdict                     SIGNOFF PASS         SIGNOFF PASS
top verdict                      SIGNOFF PASS         SIGNOFF OPEN (frozen)
===============================  ===================  ===================

The bank's sign-off (``signoff/rehearsal_bank.toml``, with ``--record``) ended::

    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rehearsal_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top configuration (``signoff/rehearsal_bank_top.toml``) reads the patched RTL, the top's
synthesis of it, the top's base DEF, the top's GDS merged with the changed bank, and the changed
bank's LEF, Liberty views, GDS and sign-off report. Its first run, with ``--record``, stopped in
``frozen``::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The top's layout is not changed by a change inside the bank, so its DEF equals its start. A copy
of the DEF under another name stopped the same way, so sign-off compares content. The item stands
in ``signoff/pending`` as a fault of the sign-off command. The ECO stage's base check stands in,
which finds the top's DEF equal to its released digest before the stage starts. The second run
ended::

    PASS  levels       1 of 1 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF OPEN rehearsal_bank_top (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

Its setup (+11.9 ps at SS) and hold (+9.3 ps at FF) equal the base's. The top's ``levels`` check
passes on the changed bank's report and views.

The rehearsal was run again with ``make rehearsal-bank`` in the clean build of the release run
R18, checked out at commit 4783aaf. The base check passed, the ECO changed the same 8 nets, and
both configurations compared their recorded figures::

    SIGNOFF PASS rehearsal_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rehearsal_bank_top (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
