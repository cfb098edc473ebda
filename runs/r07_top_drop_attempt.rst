R07: attempt on the top's static drop
=====================================

This run tried to bring the top's drop under its 2.0% share with the bump sites as the only
sources. It did not reach a clean layout and nothing of it is in the flow. The drop map of R06
showed three places where the current builds up:

- The header SRAM sits between two bump columns (x = 151.2 and 194.4 um) with no M8 above it,
  and the rows beside it stop 2 um short of it, so its M9 straps are fed only from below. About
  9 mA travel up to 84 um of M9, which matches the 32 mV seen there.
- Six rails (the top and bottom VDD and VSS rails of both column pieces) have only the stack at
  the die edge, about 33 um from the grid, and other rails end about 15 um from a stack since the
  stacks were thinned to free signal tracks.
- Each bump reaches only two straps of its net over a bank, and there is no M8 over the banks to
  spread the current sideways.

The grid script was changed to keep the first and last stack of every rail piece, to copy stacks
onto the six starved rails in steps of one reserved period, to join the M8 rail straps across the
SRAMs, to widen 60 M9 straps over the banks from 1.2 to 1.8 um and to add 144 M8 straps of
1.4 um over the banks. A drop solve of the new grid on the old routed layout gave 2.19% on VSS,
now at ``u_bank0`` (62.5, 165.8), against 6.27%; the VDD solve did not run. The routed layout
with this grid left 159 router markers: 144 on M8 where the SRAM straps partly overlap the
SRAM's own stack pads, and 15 on M5 beside the copied stacks near the die edge.

====================  ===============  ==========================
Figure                R06              R07 (solver, not sign-off)
====================  ===============  ==========================
Drop VSS, bumps       6.27%            2.19%
Drop VDD, bumps       4.72%            not measured
Router markers        0                159
====================  ===============  ==========================

Next, an SRAM strap is kept only where every stack pad it touches lies inside it, the copied
stacks near I/O pins are left out, and the run is judged by sign-off. Even so, 2.19% over the
banks suggests that the bump array is near its limit there, since each pad feeds only two strap
widths over a bank.
