R05: top from placement to GDS
==============================

The top was re-placed with its own scan chains on ports 32 to 63 (31 chains of at most 289 flops
on ``clk``, one of 65 on ``clk_reg``) and a new grid, then taken through the clock tree, routing
and the GDS merge with the four routed bank copies.

Faults found and fixed on the way:

- About a quarter of the M1 and M2 rails had no via stack, because rails under a reserved M6
  track cannot get one. The grid now runs M9 straps between reserved M7 tracks with single-column
  stacks, and M8 straps over every rail, and ``check_power_grid`` is clean on both nets.
- The mirrored and shifted bank copies put their pins 8 to 24 nm off the top's M4 tracks, and the
  router found no access to the 2,496 bank pins. The top's M4 tracks are shifted over each bank's
  pin band.
- The east arm's 17 um mouth overflowed with 544 nets of the drain FIFO. A placement region keeps
  the FIFO, its read mux and ``dr_data`` in the column. This departs from the plan, which puts
  the FIFO in the east arm.
- The header SRAM's clock pin had 64 ps of slew at TT against 60. Each SRAM now hangs on the
  nearest register leaf through a buffer of its own.

Global routing ended with 51 edges one track over the capacity derated by 25%, each with free
tracks left. Detailed routing was started with them and converged to no violation.

============  =====================  ===========  ========  ===  ==========
Stage         Setup WNS / TNS (ps)   Hold (ps)    Overflow  DRC  Area (um2)
============  =====================  ===========  ========  ===  ==========
placement     -54.1 / -17,556        +18.8        n/a       n/a  6,247
clock tree    -46.9 / -12,450        +10.1        n/a       n/a  6,675
global route  -2.1 / -10.7           +10.1        51        n/a  6,980
final         +26.3 / 0 (sign-off)   +9.4 (FF)    n/a       0    6,985
============  =====================  ===========  ========  ===  ==========

The stage figures come from the flow's own report, which loads both corners in one session and
reads setup 30 to 50 ps worse than sign-off. The final line is the sign-off command's.
