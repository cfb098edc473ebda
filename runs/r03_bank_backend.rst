R03: bank from placement to GDS
===============================

The bank went from the placed database of R01 through the clock tree, global and detailed
routing, a scripted ECO and the GDS merge, with views written one corner a session. Timing is
repaired after the tree with the constraints read again, so that the port budgets count from the
tree's mean arrival as sign-off counts them.

Two faults came up on the way and were fixed in the flow:

- The router left one M4 spacing marker between ``u_sram1`` and ``u_sram2``, which stood
  0.02 um apart. The pairs now stand 0.54 um apart, which clears the wide-metal rule and keeps
  the register strip within the floorplan check's 1 um.
- Static drop on VSS was 0.516% against the bank's 0.5% share, in the register strip between
  ``u_sram0`` and ``u_sram1``, where one M5 strap fed the rails. Halving the M5 strap pitch to
  2.7 um brought it to 0.157%.

The sign-off command's timing and layout groups then passed (setup +117.8 ps at SS, hold
+9.5 ps at FF, clock skew 17.9 ps, port skew 10.8 ps against 30, clock slew 26.4 ps against 60,
no router violation, drop 0.157%, 29.8 mW). The whole run on the same database failed three
checks, none of them on the layout:

- gatesim: the RTL assertions of ``header_writer`` and ``drain_engine`` fired in the first
  cycles of runs that start from all ones, before the synchronized reset reached them. The
  assertions are now armed by a reset mark that synthesis drops, and gatesim passes (24 of 24).
- coverage: a run of the bench crashed while the bench was being extended.
- record: ``runs/signoff.csv`` had no row yet.

=================  ==========  ====  =========  ========  ===  ==========  ====
Stage              Setup (ps)  TNS   Hold (ps)  Overflow  DRC  Area (um2)  Util
=================  ==========  ====  =========  ========  ===  ==========  ====
placement          +79.6       0     +13.0      n/a       n/a  1,454       58%
clock tree         +113.7      0     +10.0      n/a       n/a  1,546       58%
global route       +69.1       0     +10.2      0 (1)     n/a  1,566       58%
detailed route     +115.8      0     +9.7       n/a       0    1,566       58%
ECO and final      +115.8      0     +10.0      n/a       0    1,566       58%
=================  ==========  ====  =========  ========  ===  ==========  ====

(1) 129 tracks on 122 edges over the capacity derated by 25%; every edge still had free tracks.

The rules report on the routed bank gives 3 clock trunk pieces below M5 (0.879 um: a 0.261 um
jog at the ``clk`` port, which lies on M4, and two short M4 pieces on ``clknet_3_3__f_clk`` and
``clknet_3_4__f_clk``), 0 cells missing their padding and 0 wires on reserved tracks. The
trunk pieces are open.
