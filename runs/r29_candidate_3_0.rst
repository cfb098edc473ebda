R29: the release 3.0 candidate, signed off in the working build
=================================================================

The new layout of both levels carries the two measures of R28: each SRAM wrapper gates the
macro's clock on ``ce`` and its read register on the read of the cycle before, and the clock tree
step leaves each SRAM gate, sized to ICGx5, driving its macro pin alone. Both levels were built
from the committed flow (commit 14be464), the base digests were written from that build
(``make base-digests``, commit 3c172c1), and every configuration was signed off in the working
build with ``--record``. This is not a release run: release 3.0 is one run of
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, still to be made.

Sign-off
--------

Sign-off 1.6d, each run with ``--record``::

    SIGNOFF PASS journal_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS journal_bank_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS journal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS journal_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals check of each configuration::

    journal_bank       power_mw 21.606 (at most 23.78)
    journal_bank_1ghz  power_mw 25.341 (at most 27.91)
    journal            power_mw 112 (at most 119.56)
    journal_1ghz       power_mw 131.37 (at most 140.33)

Power
-----

Sign-off's power check on the workload run of the final netlist, before (R27, release 2.1) and
after, in mW. Macros are ``macro_power_mw``: the SRAMs' stated power and views' energy, and at
the top the four banks with their own runs' power. Own cells are the rest.

=============  ======  ======  ==========  ==========  =======  =======  =============================
Level, grade   R27     R29     R27 macros  R29 macros  R27 own  R29 own  R29 clock, seq., comb., leak.
=============  ======  ======  ==========  ==========  =======  =======  =============================
bank, 850 MHz  29.72   21.61   25.85       18.87       3.88     2.74     0.50, 1.00, 1.24, 0.52
bank, 1 GHz    34.89   25.34   30.33       22.12       4.56     3.22     0.59, 1.17, 1.46, 0.52
top, 850 MHz   149.45  112.00  130.27      93.56       19.18    18.44    3.81, 8.77, 5.86, 0.29
top, 1 GHz     175.42  131.37  152.89      109.71      22.52    21.66    4.48, 10.30, 6.88, 0.29
=============  ======  ======  ==========  ==========  =======  =======  =============================

The drop is 27.3% and 27.4% at the bank and 25.1% and 25.1% at the top. The saving rests on
the SRAM views' clock energy per edge and is an estimate. The static drop fell with the power:

======================  ===============  ===============  ===============  ===============
Figure                  bank, 850 MHz    bank, 1 GHz      top, 850 MHz     top, 1 GHz
======================  ===============  ===============  ===============  ===============
static drop, R27        0.164%           0.192%           1.75%            2.05%
static drop, R29        0.113%           0.133%           1.56% (10.9 mV)  1.82% (12.8 mV)
limit                   0.5%             0.3%             2.0%             2.2%
======================  ===============  ===============  ===============  ===============

Timing
------

=============================  ===============  ===============  ===============  ===============
Figure                         bank, 850 MHz    bank, 1 GHz      top, 850 MHz     top, 1 GHz
=============================  ===============  ===============  ===============  ===============
setup at SS (func), R27        +105.0 ps        +53.1 ps         +109.5 ps        +23.5 ps
setup at SS (func), R29        +106.0 ps        +44.0 ps         +122.1 ps        +36.1 ps
hold at FF, R29                +10.1 ps         +10.1 ps         +8.6 ps          +8.6 ps
clock slew at typical          26.8 ps          same             47.8 ps          same
cells, synthesis               7,512            same             37,877           same
cell area                      1,628.8 um2      same             7,881.7 um2      same
=============================  ===============  ===============  ===============  ===============

Setup at SS in the 1 GHz grade keeps more than 20 ps at both levels. Top hold at FF is +8.6 ps,
above the ECO stage's margin of 5 ps, and bank hold +10.1 ps at the hold repair's margin of 10.
The top's clock slew rose from 31.5 to 47.8 ps at typical (limit 60), at a drain FIFO register
behind its clock gate, ``u_drain.u_fifo.g_entry[8].word[203]``. The five worst paths of each level and grade, from
``make worst-paths``::

    journal_bank, 850 MHz: setup +106.0 ps  rst_n -> rd_valid_q (input budget 764 ps)
                                  +112.5 ps  wr_valid -> u_input_gate.u_icg/ENA
                                  +114.2 ps  u_write.cr_slot[0] -> cr_slot[0] (output budget 917 ps)
                                  +116.4 ps  u_write.cr_slot[2] -> cr_slot[2]
                                  +117.7 ps  u_read.rt_last -> rt_last
                           hold   +10.1 ps   u_read.rt_data[113] -> u_read.rt_data[157]/SI (scan)
                                  +10.1 ps   u_read.rt_data[219] -> u_read.rt_data[193]/SI
                                  +10.2 ps   u_read.rt_data[41] -> u_read.rt_data[19]/SI
                                  +10.3 ps   u_read.rt_data[144] -> u_read.rt_data[208]/SI
                                  +10.6 ps   u_read.rt_data[186] -> u_read.rt_data[203]/SI
    journal_bank, 1 GHz:   setup +44.0 ps   rst_n -> rd_valid_q (input budget 650 ps)
                                  +50.5 ps   wr_valid -> u_input_gate.u_icg/ENA
                                  +59.1 ps   rst_n -> wr_valid_q
                                  +75.2 ps   u_write.cr_slot[0] -> cr_slot[0] (output budget 780 ps)
                                  +77.4 ps   u_write.cr_slot[2] -> cr_slot[2]
                           hold   as at 850 MHz
    journal, 850 MHz:      setup +122.1 ps  rq_lba[16] -> u_query.u_pipeline.query_near_low[75]
                                  +122.3 ps  rq_lba[16] -> query_near_low[117], [159], [201], [33]
                           hold   +8.6 ps    u_drain.u_fifo.g_entry[6].word[78] -> g_entry[0].word[57]/SI
                                  +9.1 ps    u_framer.wr_data[83] -> u_skid.g_entry[1].word[96]/SI
                                  +9.9 ps    u_drain.u_fifo.g_entry[5].word[186] -> g_entry[4].word[223]/SI
                                  +10.1 ps   u_framer.wr_data[148] -> u_skid.g_entry[1].word[156]/SI
                                  +10.2 ps   u_drain.u_fifo.g_entry[6].word[5] -> g_entry[0].word[5]/SI
    journal, 1 GHz:        setup +36.1 ps   rq_lba[16] -> u_query.u_pipeline.query_near_low[75]
                                  +36.3 ps   rq_lba[16] -> query_near_low[117], [159], [201], [33]
                           hold   as at 850 MHz

Function
--------

Coverage and mutants, by the design's own benches as at a release:

==========================  =====================  =====================
Figure                      journal_bank           journal
==========================  =====================  =====================
lines, branches             100%, 100%             99.4%, 99.0%
mutants, all and control    96.7%, 95.0%           90.0%, 90.0%
bench and gate-level runs   3 of 3, 6 of 6         12 of 12, 24 of 24
==========================  =====================  =====================

The bank's survivors are ``ce`` stuck at 1 in ``read_done`` and the reset value of ``ram_ce[1]``
inverted, and the top's new one is the header port's ``sram_ce`` stuck at 1. Each changes only
the power (the review table, SRAM wrapper enables). The first shows in the wrappers' own bench,
``make wrapper-bench``, which fails on a copy with it and on one whose macro gate is held open.

Own checks
----------

``make checks`` on the final databases, with sign-off's parasitics:

=============================  ==============================================================
Check                          Result
=============================  ==============================================================
rules reports                  0, 0, 0 at both levels
SLVT share                     0.2% bank, 2.4% top (limit 32%)
channels                       widest plain channel 0.16 um (limit 12)
insertion, flat                max 459.9 ps at SS (limit 600; 550.7 at R27), at a drain
                               register, the log SRAM earliest at 360.3 ps
flat timing, 850 MHz           setup +118.2 ps at SS, hold +8.6 ps at FF
flat timing, 1 GHz             setup +32.2 ps at SS, hold +8.6 ps at FF
spare groups                   16 and 29, every kind within 17.7 and 24.2 um (limit 30)
scan chains                    every flop on a chain, 1,859 and 10,648, spares included
scan shift simulation          8 of 8 bank chains, 64 of 64 top chains
top bench, bank netlist        24 of 24 runs in both grades
=============================  ==============================================================

Global routing of the top leaves 1 gcell edge one track over, on M2 at (220.0, 99.2) um (R28),
and detailed routing ends at 0 markers.

Rehearsals
----------

Both rehearsals ran on the new base, whose four files equal the new digests, with their patches
as they were: neither patch touches the wrappers. Each configuration was signed off with
``--record``, in checkouts of their own whose builds equal the working build:

==============================  ==========  =========================================  ==========
Configuration                   Verdict     Items                                      Setup, hold
==============================  ==========  =========================================  ==========
rehearsal_revision              PASS        30 passed; frozen 0 changes, 4 nets        +122.1, +8.6 ps
rehearsal_revision_1ghz         PASS        30 passed; frozen 0 changes, 4 nets        +36.1, +8.6 ps
rehearsal_bank                  PASS        29 passed; frozen 0 changes, 8 nets        +106.4, +10.1 ps
rehearsal_bank_1ghz             PASS        29 passed; frozen 0 changes, 8 nets        +44.4, +10.1 ps
rehearsal_bank_top              PASS        29 passed; no frozen check                 +122.1, +8.6 ps
rehearsal_bank_top_1ghz         PASS        29 passed; no frozen check                 +36.1, +8.6 ps
==============================  ==========  =========================================  ==========

Release 2.1's digests, which ``runs/base_layout.sha256`` held until this run::

    581f9b2edd73dd9096cf1d0bec00858d7b9d43a7f8d0461c1889d054adfafebf  build/journal_bank/6_final.def
    76320f91174db43de695a1a9a9026cdc6d30f0cdf15618395801511cf2ec147a  build/journal_bank/6_final.gds
    058c243a1c3b0108c88986a973afdfbac034d3f969885e6a4461164cd62a47dc  build/journal/6_final.def
    c0ba0d55728224fe5176ec868dd07e305082fc10041c89266694b4636e0de25d  build/journal/6_final.gds

The candidate's digests::

    1895f461ff67bc7267c65ee7244eaff7e0d26597675d5cfa7a70334d323fe749  build/journal_bank/6_final.def
    89552fe007465a572c4df92ba2b0f6af63a18f661f73164fd9e3aaea6b96a3a3  build/journal_bank/6_final.gds
    927daced4bcdada5136fad969581c143b97c9a823e0f1fc07b4b110686f9033b  build/journal/6_final.def
    511cff57906041b960bbcc1581dabe3c260b4fec241b8eff8532564f00f15c6d  build/journal/6_final.gds

Four checkouts of the same commit built both levels: the working build's DEFs equal a second
checkout's byte for byte, and the ECO stages of the two rehearsal checkouts found each base file
equal to its digest.

Hand-off
--------

``make handoff`` wrote the views of the new top and passed every check. The Liberty checks judge
the models in each grade, with the same result in both::

    SS   worst setup difference -1.08 ps at scan_out[23], hold -0.79 ps at dr_data[228]   PASS
    TT   worst setup difference -0.73 ps at scan_out[16], hold -0.48 ps at scan_out[1]    PASS
    FF   worst setup difference -0.66 ps at scan_out[20], hold -0.34 ps at dr_data[134]   PASS

The pin order (``doc/journal_pins.csv``) did not change. The model's clock insertion at TT is
255.6 to 300.5 ps on ``clk``.

Not run
-------

The release run, so no clean checkout has rebuilt these digests from scratch in one run, and no
run has judged the configurations under the release bars. ``make handoff-checks-bad`` was not run
again, since the view checks did not change. The hand-off views of release 2.1 stay the
released ones.
