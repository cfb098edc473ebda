R06: whole sign-off of the top
==============================

The whole sign-off run of the routed top of R05, with the bank's passing run of R04 and the bump
sites declared as the only power sources, ended in SIGNOFF FAIL with 25 checks passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10] ...
    FAIL  crossings    3 of 5 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_registers.core_irq (clk) to u_bridge.u_irq_sync.stage[0] (clk_reg)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.718 % (at most 2), 33 mV at u_header_port.u_sram.u_macro (172.79, 173.696)
            fail drop/VSS: 6.2743 % (at most 2), 43.9 mV at u_header_port.u_sram.u_macro (172.79, 173.696)
    FAIL  drc          3 of 4 items passed
            fail rule/V7.M7.EN.1: 1790 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    ERROR record       runs/signoff.csv has no row for journal

Structure and crossings were faults of the configuration. No writable register has a field above
bit 9, so ``reg_wdata[31:10]`` is unread and is now listed with that reason, and the interrupt's
synchronizer entry named the wrong driver (``u_registers.core_irq``). A run of both checks after
the change passes (7 of 7 and 5 of 5).

The drop is the open fault. With every M9 strap fed (R05) it was 2.75% on VDD at the end of a
rail beside the header SRAM, whose nearest via stack lay about 15 um away after the stacks were
thinned to free signal tracks. Fed only at the bumps, the current of the banks and SRAMs
(130.6 of 146.5 mW) has to cross the thin M9 and M8 straps over the column, and the drop reaches
4.72% and 6.27%. The V7 enclosure markers lie at the same single-column stacks. Both stay in
``signoff/pending``.

================  ===============  ===================
Figure            R05 (layout)     R06 (whole run)
================  ===============  ===================
Setup slack, SS   +26.3 ps         +26.3 ps
Hold slack, FF    +9.4 ps          +9.4 ps
Drop VDD          2.75% (straps)   4.72% (bumps)
Drop VSS          1.67% (straps)   6.27% (bumps)
Power             146.5 mW         146.5 mW
================  ===============  ===================

Power and drop rest on the SRAMs' typical-only views and the stated macro power, so they are
estimates.

The project's own checks on the routed databases of R03 and R05:

============================  ===============================================  =======
Check                         Figure                                           Verdict
============================  ===============================================  =======
flat timing, func and shift   setup +32.7 ps at SS, hold +6.4 ps at FF         PASS
clock insertion, flat         530.7 ps at SS, 288.8 ps at FF (limit 600)       PASS
SLVT share                    bank 0.2%, top 7.1% (limit 32%)                  PASS
plain channels                0.16 um (limit 12)                               PASS
rules report, top             0 trunk pieces, 0 unpadded, 0 on reserved        PASS
rules report, bank            3 trunk pieces (0.879 um), 0, 0                  FAIL
scan shift, bank              8 of 8 chains                                    PASS
scan shift, top               64 of 64 chains, bank chains through the copies  PASS
four-state reset check        control outputs known for 400 cycles             PASS
============================  ===============================================  =======
