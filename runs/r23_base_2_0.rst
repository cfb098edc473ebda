R23: the 2.0 layout, built at 1 GHz and signed off in both grades
===================================================================

Both levels were built at the 1 GHz grade (``LAYOUT_GRADE = 1ghz``) with the bank's new pin
budgets (control outputs 78/22) and the top's ECO stage on the open extractor's wires, and each
level was signed off in both grades in the working build. No release run was made. A clean clone
of the committed flow (commit a7ae935, the digests commit) rebuilt both levels in 8
minutes with the four digests of ``runs/base_layout.sha256``::

    build/journal_bank/6_final.def: OK
    build/journal_bank/6_final.gds: OK
    build/journal/6_final.def: OK
    build/journal/6_final.gds: OK

Sign-off
--------

Each run with ``--record``, sign-off 1.6d::

    SIGNOFF PASS journal_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN journal_bank_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF PASS journal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN journal_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

==============================  ===============  ===============  ===============  ===============
Figure                          bank, 850 MHz    bank, 1 GHz      top, 850 MHz     top, 1 GHz
==============================  ===============  ===============  ===============  ===============
setup at SS (func)              +105.0 ps        +53.1 ps         +109.5 ps        +23.5 ps
hold at FF                      +10.1 ps         +10.1 ps         +9.5 ps          +9.5 ps
scan shift, setup at SS         +2.05 ns         +2.05 ns         +0.91 ns         +0.74 ns
port registers off the mean     8.8 ps of 58.8   8.8 ps of 50     13.7 ps of 58.8  13.7 ps of 50
static drop (limit)             0.163% (0.5%)    0.192% (0.3%)    1.76% (2.0%)     2.07% (2.2%)
power (estimate)                29.9 mW          35.2 mW          150.1 mW         176.8 mW
cells, synthesis and placed     7,314, 10,068    7,314, 10,068    37,916, 52,744   37,916, 52,744
cell area                       1,617.0 um2      1,617.0 um2      8,027.5 um2      8,027.5 um2
==============================  ===============  ===============  ===============  ===============

The worst paths, from ``make worst-paths``::

    journal_bank, 850 MHz: setup +105.0 ps  u_write.cr_slot[0] -> cr_slot[0] (output budget 917 ps)
                           hold  +10.1 ps   u_read.rt_data[146] -> u_read.rt_data[133]/SI (scan)
    journal_bank, 1 GHz:   setup +53.1 ps   wr_valid -> u_input_gate.u_icg/ENA (input budget 650 ps)
                           setup +66.0 ps   u_write.cr_slot[0] -> cr_slot[0] (output budget 780 ps)
                           hold  +10.1 ps   as at 850 MHz
    journal, 850 MHz:      setup +109.5 ps  rq_lba[9] -> u_query.u_pipeline.query_near_low[192]
                           hold  +9.5 ps    u_query.u_engine.rs_data[37] -> u_log_port.sram_wdata[2]/SI (scan)
    journal, 1 GHz:        setup +23.5 ps   rq_lba[9] -> u_query.u_pipeline.query_near_low[192]
                           hold  +9.5 ps    as at 850 MHz

The 1 GHz configurations are open on one bench run alone, ``test=reset_both`` (and its gate-level
runs, and coverage and mutants, which need every run to pass). The run fails on a fault of the
locked bench::

    BENCH ERROR at 14205.0 ns (clk edge 14205): dr_valid fell inside a run of committed sectors
    BENCH ERROR at 14205.0 ns (clk edge 14205): drain idle while dr_ready is high and committed data waits

A probe bound into a copy of the bench traced the edges. Command 0143's last beat came at edge
14181, and it committed at 14188 (7 edges later, within the specification's 6 to 9). The drain
read its log and header records and asked bank 0 for the beat from 14189 to 14199, and the beat
could first transfer at 14207. That is 19 edges after the commit, the specification's
commit-to-drain latency. The previous command's drain ended at 14205, so ``dr_valid`` was low for
one cycle. The reference model counts the run as continuing from its index visibility bound
(last beat + 24 edges = 14205), with nothing for that latency. The same false error comes at
850 MHz with other seeds (``reset_both`` seeds 4, 5 and 36), each where a commit lands 17
cycles before a drain run ends; the configured seed does not hit it there. The bench is locked
and stays as it is, so the items stand in ``signoff/pending``. The top's ``levels`` is open because
the bank's 1 GHz run is.

Own checks
----------

``make checks`` on the final databases, with sign-off's parasitics:

=============================  ==============================================================
Check                          Result
=============================  ==============================================================
rules reports                  0, 0, 0 at both levels
SLVT share                     1.9% bank, 4.0% top (limit 32%)
channels                       widest plain channel 0.16 um (limit 12)
insertion, flat                max 550.7 ps at SS (limit 600), at the commit log's clock pin
flat timing, 850 MHz           setup +121.5 ps at SS, hold +4.8 ps at FF
flat timing, 1 GHz             setup +35.5 ps at SS, hold +4.8 ps at FF
spare groups                    16 and 29, every kind within 18.2 and 24.1 um (limit 30)
scan chains                    every flop on a chain, 1,855 and 10,646, spares included
scan shift simulation          8 of 8 bank chains, 64 of 64 top chains
=============================  ==============================================================

``make handoff`` wrote the views and passed every check. One set of Liberty models serves both
grades: the SS func model written in each grade from the same database was the same file but for
its name. The constraints are written per grade and mode (``journal_850mhz_func.sdc`` and the
like), and the Liberty checks judge the models in each grade, with the same result in both::

    SS   worst setup difference -0.77 ps at dr_lba[40], hold -1.02 ps at scan_out[47]   PASS
    TT   worst setup difference -0.83 ps at dr_lba[40], hold -0.48 ps at scan_out[8]    PASS
    FF   worst setup difference -0.47 ps at scan_out[17], hold -0.41 ps at scan_out[24] PASS

The GDS, abstract, pin order and rules checks passed as in R20.

Rehearsals
----------

Both rehearsals ran on this base with the committed digests, their ECO stages timing the 1 GHz
grade, and each was signed off in both grades (``--record``):

==============================  ==========  =========================================  ==========
Configuration                   Verdict     Items                                      Setup, hold
==============================  ==========  =========================================  ==========
rehearsal_revision              PASS        30 passed; frozen 0 changes, 4 nets        +109.5, +9.5 ps
rehearsal_revision_1ghz         OPEN        25 passed; open: bench, coverage,          +23.5, +9.5 ps
                                            mutants, gatesim, levels
rehearsal_bank                  PASS        29 passed; frozen 0 changes, 8 nets        +104.9, +10.1 ps
rehearsal_bank_1ghz             OPEN        25 passed; open: bench, coverage,          +53.1, +10.1 ps
                                            mutants, gatesim
rehearsal_bank_top              PASS        29 passed; no frozen check                 +109.5, +9.5 ps
rehearsal_bank_top_1ghz         OPEN        24 passed; open: bench, coverage,          +23.5, +9.5 ps
                                            mutants, gatesim, levels
==============================  ==========  =========================================  ==========

The bank rehearsal's top configurations now have no frozen check (the review table, E-5). The
ECO stage's base check showed the top's DEF equal to its digest before the change, and the bank
configurations' ``frozen`` judged the change. The mutant scores of the 850 MHz rehearsals are
93.3% (revision) and 90.0% (bank, with its own bench).

Not run: the release run of 2.0 from a clean checkout (``make signoff SIGNOFF_FLAGS=--release``),
and so no release record with its own digests.
