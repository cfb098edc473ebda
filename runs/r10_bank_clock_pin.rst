R10: the bank's clock pin and trunk, and its sign-off
=====================================================

The rules report of the routed bank (R03) found three clock trunk pieces below M5, 0.879 um in
all. The first was a 0.261 um M4 jog at the ``clk`` port, which lay on M4. The other two were
M4 runs of 0.339 and 0.279 um on ``clknet_3_3__f_clk`` and ``clknet_3_4__f_clk``, whose leaf
buffers ``clkbuf_leaf_29_clk`` and ``clkbuf_leaf_46_clk`` had their input pins under an M5
strap pair. A strap pair blocks every M5 track within its spacing, so the via stack from the
pin climbed to M4 and ran past the straps. Every trunk pin under a strap zone had an M4 run of
up to 0.339 um, and those clear of it at most 0.129 um.

- The ``clk`` pin moved to M6, on the middle free track of the fifth reserved period of the
  column edge (y = 1.168 um in the R0 view). The root net now runs on M6 to the first buffer.
- The clock tree step moves every cell with a pin on a trunk net sideways by whole sites until
  those pins keep one M5 pitch from the blocked tracks, holds them during legalization and
  releases them. It moved 32 cells after the tree and none after the timing repair.
- The floorplan check now holds the clock pin's layer and track and fails on the bad case with
  ``clk`` back on M4. The top's floorplan script takes its M4 track bands from M4 pins only.

The rules report on the routed bank::

    (a) clock trunk wires below M5: 0 (0.000 um on 0 of 20 trunk nets, 1843 clock pins)
    (b) cells missing their padding: 0 of 3702 padded cells (1 site each side)
    (c) wires on reserved tracks: 0 (0 of 3788 routed pieces on M6/M7 over 10798 routed nets, ...)
    PASS

The first whole sign-off run of the new bank failed on the bench, gatesim, coverage, mutants and
the record. The bench's ``+test=index`` failed at 20 entries, on stimulus sized for 12 (R09),
and was fixed in the bench. Gatesim also failed on the routed netlist from the first clock edge,
on ``record_order`` in ``header_writer``: from a random start the reset synchronizer could give
a one-cycle low pulse ahead of the reset, which armed the RTL assertions while the logic was
still random. The assertions now arm only after the reset has been left for a full cycle. The
next whole run passed every check but the record, whose stall rate had moved from 11.39% to
10.85% with the entry count::

    PASS  gatesim      24 of 24 items passed, 590 s
    PASS  drc          3 of 3 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 657 s
    FAIL  record       16 of 17 items passed, 0 s
            fail bench_stall_rate_pct: 10.85, recorded as 11.39 (within 0.228)

=========================  ==============  ==============
Figure                     R04             R10
=========================  ==============  ==============
Setup slack, SS            +117.8 ps       +106.1 ps
Hold slack, FF             +9.5 ps         +9.9 ps
Rules report               3, 0, 0         0, 0, 0
Placed cells               9,771           9,997
Static drop                0.157%          0.159%
Clock skew                                 16.9 ps
=========================  ==============  ==============

After global routing the hold repair added 380 buffers for 50 endpoints, most of the growth in
cells. A later step that moves a released tree cell back under a strap would be seen only by the
rules report on the final database.
