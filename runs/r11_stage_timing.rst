R11: stage timing against sign-off, and the top's global-route overflow
=======================================================================

The top's routed-stage report read R05 at -19.3 ps, and sign-off (R06) at +26.3 ps. The report
ran ``estimate_parasitics -placement`` and then the router's ``extract_parasitics``, whose
result reaches the timer only through a written and read SPEF, so every routed figure was timed
on placement estimates. The bank's report did read a SPEF, but from the router's own
extractor, which gives 7.3% more capacitance (104.2 against 97.1 pF) and 1.5% less resistance
than the open extractor that sign-off runs. Corners loaded together, derates, clock
propagation and the bank views were not the cause. Sign-off's worst path, stage by stage (ps)::

    flow, placement estimate   rebuffer19043/Y 21.0   rebuffer19044/Y 33.4   _37753_/Y 44.5
    flow, router's extraction  rebuffer19043/Y 14.1   rebuffer19044/Y 20.1   _37753_/Y 32.6
    sign-off                   rebuffer19043/Y 15.3   rebuffer19044/Y 22.6   _37753_/Y 33.4
    flow, open extraction      rebuffer19043/Y 15.3   rebuffer19044/Y 22.6   _37753_/Y 33.4

Both stage reports now time a SPEF that the open extractor writes from the stage DEF with the
platform's via resistances, read for each corner. On the R05 database it equals sign-off's.

=================  ===========  ==========  ========
Figure (ps)        flow before  flow after  sign-off
=================  ===========  ==========  ========
top setup, SS      -19.3        +26.1       +26.3
top hold, FF       +10.2        +9.4        +9.4
bank setup, SS     +115.8       +118.6      +117.8
bank hold, FF      +10.0        +9.5        +9.5
=================  ===========  ==========  ========

The bank's Liberty views and its routed ECO still time the router's extraction, which is the
more pessimistic of the two for setup.

Global routing of the top at 20 entries left 81 overflowed edges. Of the 79 that the congestion
report lists, 55 lie over the header SRAM on M6 at its three VDD stack columns, 2 over the log
SRAM, 11 in the column near x = 172 um and 11 at the arm mouths. Over the SRAM only M6 runs
east to west, and about 129 nets cross it, mostly read-data bits that leave its west pin edge
for registers east of it. Each VDD stack pad takes all three signal tracks between two
reserved tracks, and the 20% layer cut rounds a whole track off those gcell edges. M5 to M7
carry no pins at the top and the router already leaves out their reserved tracks, so they are
no longer cut. The edges over fell from 81 to 1 with the old bank and to 10 with the bank of
R10, and detailed routing converged to no marker. Zero overflow before detailed routing was not
reached with the old grid.
