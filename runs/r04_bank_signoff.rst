R04: whole sign-off of the bank
===============================

The whole sign-off run on the routed bank of R03, with the bench passing all twelve runs and the
RTL assertions armed by the reset mark, gave SIGNOFF PASS. Its figures are recorded in
``runs/signoff.csv``. Lines from the run::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 57 pin shapes on M6; VSS over its 57 pin shapes on M6
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: 24325 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS journal_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================  =======================  ===========================
Figure            R03 (timing and layout)  R04 (whole run)
================  =======================  ===========================
Setup slack, SS   +117.8 ps                +117.8 ps
Hold slack, FF    +9.5 ps                  +9.5 ps
gatesim           24 items, failed         24 of 24
coverage          crashed run              lines and branches over 90%
Power             29.8 mW                  29.8 mW
================  =======================  ===========================

The power and the drop rest on the SRAMs' typical-only view and the 4 mW stated for each macro,
so they are estimates. The sign-off command does not judge the product rules: the project's
rules report on the same database gives 3 clock trunk pieces below M5 (0.879 um), which stays
open.
