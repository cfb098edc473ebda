R16: metal-only rehearsal of the top, revision 0x01 to 0x02
============================================================

The rehearsal moves the revision byte of ``ID`` from 0x01 to 0x02 by tie connections alone:
bit 0 of ``u_registers.revision`` goes from its TIEHI to its TIELO, and bit 1 the other way. The
RTL patch sets the wrapper's value and the bench patch expects ``0x4A4E4C02``; both stand in
``tests/cases/`` with their reasons. ``make rehearsal-revision`` copies the design, applies the
patches, synthesizes the copy, checks the rebuilt base against the released digests, applies the
edit list ``tests/cases/eco_revision.tcl`` to the routed top and routes the changed nets. The run
was made in the working build at commit 3782b9e with four threads.

The base check found both levels equal to ``runs/base_layout.sha256``. The ECO stage reported::

    eco: edit list tests/cases/eco_revision.tcl
    [INFO DRT-0199]   Number of violations = 0.
    eco: 4 nets changed

Two of the four are the tie outputs, now left with their driver alone. The first sign-off run
was stopped once, because a forced rebuild of the bank's picture rewrote the bank views while it
ran; the run below started after that rebuild, whose DEF and GDS again matched the digests.

===============================  ===================  ===================
Figure                           base (R18)           rehearsal
===============================  ===================  ===================
frozen: cells added              n/a                  0
frozen: cells removed            n/a                  0
frozen: cells resized            n/a                  0
frozen: cells moved              n/a                  0
frozen: nets rerouted            n/a                  4
equiv, rtl                       PASS, PASS           PASS, PASS
setup, SS (sign-off)             +11.9 ps             +11.9 ps
hold, FF (sign-off)              +9.3 ps              +9.3 ps
setup, SS (stage report)         +14.0 ps             +14.0 ps
hold, FF (stage report)          +9.2 ps              +9.2 ps
cells at synthesis               37,341               36,863
rules report (a), (b), (c)       0, 0, 0              0, 0, 0
verdict                          SIGNOFF PASS         SIGNOFF PASS
===============================  ===================  ===================

The rehearsal's sign-off (``signoff/rehearsal_revision.toml``, with ``--record``) ended::

    PASS  frozen       4 of 4 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rehearsal_revision: 30 passed; not applicable: antenna, rebuilt, faults, record

Synthesis of the patched copy gives 478 fewer cells than the base's synthesis. The layout keeps
the base's cells and changes only connections, and ``equiv`` and ``rtl`` pass against the new
netlist and RTL. The record check had no figures for a rehearsal before this run, which wrote
them to ``runs/signoff.csv``.

The rehearsal was run again with ``make rehearsal-revision`` in the clean build of the release
run R18, checked out at commit 4783aaf. The base check passed, the ECO changed the same 4 nets,
and sign-off compared the recorded figures::

    SIGNOFF PASS rehearsal_revision: 31 passed; not applicable: antenna, rebuilt, faults
