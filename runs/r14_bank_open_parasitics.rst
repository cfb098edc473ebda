R14: bank views and routed ECO on the open extractor's parasitics, and a GDS without dates
=========================================================================================

After R11 the stage reports timed OpenROAD's SPEF of the stage DEF, but the bank's Liberty
views and its routed ECO still timed the router's own extraction, which reads about 7% more
capacitance. The top's sign-off times the banks through those views, so the boundary arcs
were taken from other wires than the ones that sign-off extracts.

The views now read OpenROAD's SPEF of the final bank DEF, one corner to a session as before,
from the constraints with ``TIMING_VIEW=1``. The kit has one set of extraction rules, so the
three corners read the same file. The ECO reads the SPEF of the routed DEF, repairs setup and
hold with ``repair_timing`` in an incremental global route, removes the wires of the nets it
touched and routes them again. The stage report extracts the result afresh. On R13's routed
bank it placed 2 hold buffers and rerouted 4 nets::

    RSZ-0046 Found 2 endpoints with hold violations.
    RSZ-0032 Inserted 2 hold buffers.
    nets to route again: 4
    fast: setup worst slack 238.8 ps, tns 0.0 ps, hold worst slack 10.2 ps, tns 0.0 ps

Clock-to-output arcs of the slow view came out up to 11.1 ps faster (``rt_data[161]``, 423.3
to 412.2 ps at 20 ps clock slew and 4 fF) and up to 4.4 ps faster in the fast view. Setup and
hold arcs moved by 2.1 ps at most. Largest change per pin group at that point (ps):

==========  ===============  ========  ========  ===============  ========  ========
Group       Clock to output  Setup     Hold      Clock to output  Setup     Hold
            SS               SS        SS        FF               FF        FF
==========  ===============  ========  ========  ===============  ========  ========
rt_data     -11.1            n/a       n/a       -4.4             n/a       n/a
rt_crc      -4.7             n/a       n/a       -1.5             n/a       n/a
cr_crc      -4.9             n/a       n/a       -1.8             n/a       n/a
scan_out    -6.0             n/a       n/a       -1.7             n/a       n/a
wr_data     n/a              +2.0      +2.0      n/a              -1.1      +1.0
rst_n       n/a              -2.1      +1.5      n/a              -1.2      +0.8
scan_in     n/a              +1.9      -1.7      n/a              -1.2      +1.2
==========  ===============  ========  ========  ===============  ========  ========

==========================  ==============  ==============
Figure                      R13             R14
==========================  ==============  ==============
bank setup, SS (flow)       +106.2 ps       +106.2 ps
bank hold, FF (flow)        +10.0 ps        +10.2 ps
bank setup, SS (sign-off)   +106.1 ps       +106.1 ps
bank hold, FF (sign-off)    +9.9 ps         +10.2 ps
top setup, SS (flow)        +37.4 ps        +7.7 ps
top hold, FF (flow)         +5.3 ps         +9.5 ps
top setup, SS (sign-off)    +38.2 ps        +9.2 ps
top hold, FF (sign-off)     +6.1 ps         +9.5 ps
==========================  ==============  ==============

The bank views are inputs of the top's placement, so the top was placed again. Its worst
setup path is inside the query pipeline (``u_query.u_pipeline.query_last_block[4]``), not at
a bank pin, and it lost 30 ps between the same global-route figure (+33.8 ps against +33.9)
and the routed stage. The top's routed repair still times the router's extraction.

KLayout wrote the date of each merge into the GDS. The merged GDS of each level is now written
again without dates, and two builds of the same layout gave the same files (bank
``c25c9f8e...``, top ``dc6ed314...``). The rewritten bank GDS has the same shapes and
properties as the merge, and the top still holds 4 copies of the bank cell, equal to the bank
GDS on all 34 layers. Sign-off's drc and lvs passed on the GDS of both levels. Unchecked: the whole
sign-off of either level, the own checks and flat timing with the new views.
