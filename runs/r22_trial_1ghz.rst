R22: trial of the 1 GHz grade on the current RTL
=================================================

Before any change for the new grade, the RTL of release 1.1 was synthesized and placed at 1 GHz
at both levels. The constraints took the grade from ``GRADE=1ghz``, the flow was that of release
1.1 with the grade added, and nothing else moved. The failing paths were read from the saved
stage databases by ``scripts/failing_paths.tcl`` (func mode, slow corner, placement parasitics,
ideal clocks), grouped by the unit of the endpoint.

Synthesis and placement
-----------------------

Synthesis aims at 85% of the period, so at 1 GHz it built for 850 ps and reached for the fast
flavour on its own. The placement's repair then closed all but one endpoint.

==========================  ====================  ====================
Figure                      journal_bank          journal
==========================  ====================  ====================
cells at synthesis          7,314                 37,916
SLVT at synthesis           529 (7.2%)            2,431 (6.4%)
global placement            -102.6 ps WNS,        -60.4 ps WNS,
                            -327.1 ps TNS,        -60.4 ps TNS,
                            13 endpoints          1 endpoint
placement, after repair     -8.1 ps WNS,          +17.9 ps, no failing
                            -8.1 ps TNS,          endpoint
                            1 endpoint
cells and area, placed      8,915, 1,492.6 um2    46,152, 7,419.7 um2
SLVT, placed                1.2%                  4.1%
utilization, placed         58% of the bank       79% of the die with
                                                  the banks
==========================  ====================  ====================

Failing endpoints by unit (cell arcs and cell/wire delay are those of each unit's worst path)::

    bank, global placement: 13 endpoints, worst -102.6 ps, total -327.1 ps
    u_write   12  -102.6  -324.5  write_data[222] -> cr_crc[14], 11 cell arcs, 1019/25 ps
    u_read     1    -2.6    -2.6  u_sram1.rdata[95] -> rt_crc[17], 13 cell arcs, 916/21 ps
    bank, placement: 1 endpoint, worst -8.1 ps
    u_write    1    -8.1    -8.1  write_data[70] -> cr_crc[27], 12 cell arcs, 929/11 ps
    top, global placement: 1 endpoint, worst -60.4 ps
    port scan_out[32]  1  -60.4  -60.4  u_skid entry 0 word[231] -> scan_out[32], 1 cell arc, 364/261 ps

Causes:

* Bank write CRC (``u_write``, ``write_data`` into ``cr_crc`` and ``crc_state``): logic depth. The
  256-bit CRC-32C network is 10 to 12 cell arcs with 2% of its delay in wire. Placement repair
  brought it from -102.6 to -8.1 ps by sizing, which the clock tree and routing stages finish.
* Bank read CRC (``u_read``, SRAM read data into ``rt_crc``): logic depth, 2.6 ps short before
  repair and met after.
* Top scan output 32: an unbuffered 261 ps wire from a skid register to the port before
  repair; the placement's buffering met it. It is a wire, not logic.
* The query front (``rq_lba`` into the near and end bounds), the serve-hold select and the
  bank's input clock-gate enable did not fail at placement in this grade.

Later stages
------------

The same trial went on to the routed layout with no change. The bank ended at +53.9 ps setup at
SS and +10.0 ps hold at FF on the open extractor's wires. The top's clock tree gave +22.9 ps and
+9.2 ps with propagated clocks, and its global route +34.1 ps and +10.0 ps, with 1 gcell edge one
track over. So the 1 GHz grade closed without placement, SLVT or RTL changes, and the order of
fixes that a miss would have called for was not needed.

Two findings of the trial changed the flow (run R23):

* The bank's even split of its pin budgets (65% to the top) did not hold at the top: the top's side
  of the control outputs reached 76.0% of the period (``rt_stream``, ``scripts/bank_pin_sides.tcl``
  on the routed top). The specification now derives per-group shares (Bank port budgets).
* The top's routed repair timed the router's own extraction; the top now has an ECO stage on the
  open extractor's wires for hold and setup.

Not checked in this trial: sign-off (the stage reports stand in), the bench at 1 GHz, flat timing
and power.
