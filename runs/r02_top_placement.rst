R02: first placement of the top
===============================

The top was synthesized with the banks as black boxes and placed against the placed bank's
abstract, with the four copies at R0, MY, MX and R180. Synthesis gave 31,317 cells at
``INDEX_ENTRIES`` = 12, about 1.8 times the planned 17,000, of which the index and read port take
about 16,200. The die is 345.6 x 216 um, and the column between the banks is 95.8 um wide.

Timing was met at global placement (+21.2 ps) and after placement (+27.0 ps). The worst path runs
from ``dr_ready`` (470 ps budget) into the overflow filter, since a sector's last drain beat
shrinks or releases its index entry in the same cycle::

    dr_ready -> u_query.u_filter.count[*]   slack +25.6 ps

Two faults were found:

- The top's own 9,275 flops on ``clk`` were stitched into 15 chains of 609 to 619 flops, against
  a limit of 400, because the RTL gave the top only 16 scan ports. The ports were widened to 64
  (bits 32 to 62 for 31 ``clk`` chains, bit 63 for the ``clk_reg`` chain).
- About a quarter of the M1 and M2 rails (97 VDD and 115 VSS pieces) had no via stack to the
  upper grid, because rails under a reserved M6 track cannot get one. The grid was redesigned.

==============  =================  =========
Figure          Global placement   Placement
==============  =================  =========
WNS (ps)        0 (+21.2)          0 (+27.0)
Hold (ps)       22.8               22.8
Cells           n/a                40,144
SLVT share      n/a                5.9%
==============  =================  =========

The equivalence check of the top gave no answer after 14 minutes and is not part of the landing
checks. The flat hold estimate at FF was -3.5 ps on the commit log's write data, before any hold
repair.
