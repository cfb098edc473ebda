R12: the top closed at 20 entries, and its sign-off
===================================================

This run joined the changes of R09 to R11 with the new grid (specification, section Power), a
port buffer on every scan output whose chain ends on a flop with functional loads, and a
smaller global-route cut on M3 and M4. The whole sign-off run of the routed top, with the bank
of R10, ended in SIGNOFF PASS with 29 checks passed, and recorded the top's figures::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.74 % (at most 2), 12.2 mV at u_bank2 (62.451, 50.32)
            drop/VSS: 1.7573 % (at most 2), 12.3 mV at u_bank2 (62.451, 50.064)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS journal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

An earlier whole run on the old grid (stopped before its drop and DRC checks, which that grid
was known to fail) found the electrical check failing on ``scan_out[49]``, ``[51]`` and
``[52]``, which met logic with no buffer: their chains ended on flops with functional loads,
which the bank's clock tree step already buffers and the top's did not. The top's clock tree
step now does the same, and 18 scan outputs have a port buffer.

The grid's first layout with the new RTL left 7 overflowed edges after global routing. With a
tenth kept back on M3 and M4 instead of a fifth (they carry no cell pins at the top), 2 are
left, one track each, at the bank 1 and bank 3 corners of the east arm's mouth. Detailed routing
ended at 0 markers. That is the third setting tried on this overflow (R11 has the first two),
and it stays open in ``signoff/pending`` with that figure.

==========================  ==============  ==================
Figure                      R06 (12 ent.)   R12 (20 entries)
==========================  ==============  ==================
Setup slack, SS (func)      +26.3 ps        +38.2 ps
Hold slack, FF              +9.4 ps         +6.1 ps
Setup slack, SS (shift)     +0.86 ns        +0.88 ns
Static drop, VDD and VSS    4.72%, 6.27%    1.74%, 1.76%
V7 enclosure markers        1,790           0
Power (estimate)            146.5 mW        149.6 mW
Cells, top synthesis        31,311          37,053
Cells, all levels           59,514          65,256
Global-route overflow       51 edges        2 edges
==========================  ==============  ==================

The own checks on the routed databases of R10 and R12 all passed: rules report 0, 0, 0 at
both levels, flat timing (setup +41.3 ps at SS and hold +4.3 ps at FF in func, shift met), the SLVT share
(0.1% in the bank, 2.7% at the top), the widest plain channel (0.16 um),
flat clock insertion from ``clk`` of 508.5 ps at SS and 271.3 ps at FF against 600 ps, and the
scan shift of the bank's 8 chains. Power and drop rest on the SRAMs' typical-only views, so they
are estimates.
