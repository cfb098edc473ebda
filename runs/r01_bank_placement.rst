R01: first placement of the bank
================================

The bank was synthesized and placed at the real period (1.176 ns) from the first run, with scan
flops swapped in after the floorplan and eight chains stitched by location after global
placement. Synthesis gave 7,068 cells and 1,839 registers (6,702 um2 with the four SRAMs), far
below the 24,000 cells of the customer's estimate. The bank outline was therefore derived from the
measured area at 54%: 124.902 x 99.36 um (368 rows).

Global placement ended at -90.5 ps. The worst paths ran from ``u_write.write_data`` through the
CRC-32C XOR tree into ``u_write.crc_state`` and ``cr_crc``::

    setup worst slack -90.5 ps, wns -90.5 ps, tns -202.6 ps
    hold worst slack 14.2 ps
    cells 8650, cell area 1446.6 um2, SLVT 0.5%

Synthesis had mapped part of the tree onto full-adder cells (FAx1). Placement repair sized
and buffered it, and the placed bank met the period with 51 ps to spare::

    u_read.rt_crc[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1110.87 1059.87   51.00 (MET)

No change was needed in the RTL.

==============  =================  =========
Figure          Global placement   Placement
==============  =================  =========
WNS (ps)        -90.5              0 (+51.0)
TNS (ps)        -202.6             0
Hold (ps)       14.2               13.8
Cells           8,650              8,697
Utilization     57%                57.5%
==============  =================  =========

Not checked in this run: clock tree, routing, and any corner other than SS. The scan chains
(229 and 230 flops) passed the scan shift simulation on the placed netlist.
