R28: power trials for release 3.0
=================================

Release 2.1 (R27) draws 29.72 mW a bank and 149.45 mW for the block at 850 MHz. The breakdown
in the specification (Power recovery) ranks the SRAM views' clock energy first and the SRAM
wrappers' free-running read registers second, and the goals are 20% below R27. Each measure
was judged by sign-off's power check on a routed trial of its level, in an output folder of its
own, from the workload run on that trial's final netlist. The trials were built from the
committed flow in separate checkouts, so that the working build kept its state.

Bank
----

Two routed trials of the bank, each with sign-off's power check in both grades:

* T0, the SRAM clock gate alone (``u_macro_gate`` in the wrapper, read register as before),
  in the folders ``t0_gate_only`` and ``t0_gate_only_1ghz``.
* T1, both gates (the macro and the read register), as committed in 7658e8c, with whole
  sign-off runs in ``t1_journal_bank`` and ``t1_journal_bank_1ghz``. These failed only on the
  record, whose power and synthesis cells had moved.

=====================  =======  ======  ======  =========  ======  =========  =========
850 MHz (mW)           power    clock   seq.    comb.      leak.   macros     own cells
=====================  =======  ======  ======  =========  ======  =========  =========
R27                    29.725   0.677   1.655   1.546      0.520   25.847     3.878
T0, macro gate         22.351   0.708   1.445   1.329      0.518   18.870     3.481
T1, both gates         21.606   0.501   0.998   1.239      0.518   18.868     2.738
=====================  =======  ======  ======  =========  ======  =========  =========

=====================  =======  ======  ======  =========  ======  =========  =========
1 GHz (mW)             power    clock   seq.    comb.      leak.   macros     own cells
=====================  =======  ======  ======  =========  ======  =========  =========
R27                    34.889   0.796   1.946   1.817      0.520   30.329     4.560
T0, macro gate         26.218   0.832   1.699   1.562      0.518   22.124     4.094
T1, both gates         25.341   0.589   1.174   1.457      0.518   22.122     3.219
=====================  =======  ======  ======  =========  ======  =========  =========

The macro gate took 7.37 mW off a bank at 850 MHz, against 6.96 expected from the views'
energy alone. The rest is the read registers' data inputs, which no longer take an unknown word
in every idle cycle. The read gate took another 0.75 mW (0.7 expected), most of it on the
registers' clock pins and their leaf buffers. The gates themselves cost little: T0's clock kind
rose by 0.03 mW with the four x5 gates.

The first bank trial stopped in the clock tree step. The tree builder had put a root buffer below
each SRAM gate, over the macro where no row is, and the trunk clearance step found no place for
it. Without that buffer, the x1 gate of the RTL drove the macro pin with 380 ps of slew at SS and
clocked the macro 110 ps after the registers around it (372 ps against a mean near 240), which
cost 800 hold buffers on the SRAM inputs. Sizes tried on the routed trial with the timer::

    ICGx1   macro clock 367.2 ps, slew 284.6 ps
    ICGx3   macro clock 262.5 ps, slew  98.6 ps
    ICGx5   macro clock 247.0 ps, slew  62.9 ps
    ICGx8DC macro clock 230.0 ps, slew  39.7 ps (2.7 times the clock pin capacitance)

The clock tree step now takes the buffer out and sizes the gate to ICGx5 (commit e657a06). The
bank then closed with +44.6 ps of setup at SS in the 1 GHz grade (+53.1 at R27) and 10,119 cells
(10,068).

Top
---

At the top the four banks count with their own runs' power, so the trials compare the top's own
cells and SRAM views (the instance table's sum), on the same bank:

===============================================  ===========  ==============  =====================
Trial                                            Own cells    Setup at SS,    Taken
                                                 and views    1 GHz, final
===============================================  ===========  ==============  =====================
R27                                              24.05 mW     +23.5 ps        
T1, both gates                                   19.06 mW     +29.2 ps        yes
T1 with the input port buffers (14be464)         19.07 mW     +36.4 ps        yes
T2, power recovery by the router after repair    19.16 mW     +24.0 ps        no
T3, clock leaves at 55 ps of slew (37.5 before)  18.80 mW     +29.7 ps        no
T4, query pipeline stages gated on valid         18.43 mW     +34.0 ps        yes (R30)
===============================================  ===========  ==============  =====================

The top's two SRAMs went from 4.87 mW of view energy to 0.63 mW, since the header SRAM is
enabled in 14.6% of the cycles and the commit log in 1.2%. T1's sign-off run failed one check:
setup repair had taken out the port buffers of ``rq_lba[22]`` and ``[24]`` and left an AND4 on
the port nets. The clock tree step now buffers any input port whose net reaches a cell other
than a buffer, and the next layout reached +36.4 ps.

T2 asked the router to give spare slack back for power with threshold swaps off and a setup
margin of 30 ps. It swapped thresholds anyway (SLVT cells 3,560 to 9,309, LVT 21,704 to 24,023),
grew the cell area by 32 um2 and drew 0.09 mW more, so sizing down by the router was dropped.
T3 let the tree's leaves drive up to 55 ps of slew at SS, against sign-off's 60 ps at typical.
It saved 46 tree buffers and 0.27 mW (0.2% of the block), and cost 6.7 ps of setup, 1,283 more
cells (most of them hold buffers) and the leaves' margin to the slew limit. It was not taken.

T4 gated the query pipeline's three data stages after the query register, each on the valid bit
of the stage before it (``q_valid``, ``c_valid``, ``r_valid``, all registers), with a gate per
stage that opens with ``scan_en``; the first stage's enable would be the ``rq_valid`` port. It
was made after the candidate layout of R29 had been built and signed off, on the same bank, and
its sign-off power check at 850 MHz (folder ``t4_power``) gave 111.35 mW for the block against
R29's 112.00: 0.36 mW on the stage registers and 0.14 mW on the tree. The top's own bench passed
16 of 16 runs on its RTL. Its layout had +34.0 ps of setup at SS in the 1 GHz grade (+36.4),
hold +6.0 ps at FF (+8.6, against the ECO stage's margin of 5), 193 more cells and 3 overflowed
edges (1). Its setup stayed above 20 ps and its hold above the margin, so the trial justifies it,
and it was taken into the candidate after R29 (R30). Its RTL change is also kept as
``runs/r28_query_stage_gates.patch``.

Global routing
--------------

The first layout of the new top (T1) left 3 gcell edges one track over (4 at R23), at the corners
of banks 1 and 3 where the east arm leaves the column: (220.0, 99.2) on M2 and M4 and
(220.6, 115.7) on M3. A trial lowered the router's reserve on M2 to M4 in two 5 um boxes there.
The router then counted 54 edges over, all on the boxes' borders, so the setting was dropped.
The layout with the input port buffers leaves 1 edge, on M2 at (220.0, 99.2). Detailed routing
of both ended at 0 markers, and ``grt-overflow-top`` stays open with this cause.

Not run in these trials: the own checks and sign-off's other checks on T0, T2 and T3, which were
judged by power and the stage reports alone.
