R19: release 1.1 repeated on a new machine, with sign-off 1.6d
================================================================

The machine that built release 1.1 (R18) was replaced by a new one of the same kind, which came
with sign-off 1.6d. Release 1.1 was built and judged again from a clean clone of commit e651462
(its RTL, constraints and flow are those of R18's commit 24e2481; later commits changed the
hand-off target, the ECO rehearsals' targets and bench, the spare report and the pictures), with ``build/`` an empty
folder, by one run of ``make signoff SIGNOFF_FLAGS=--release``. It took 66 minutes::

    PASS signoff-bank (517 s)
    PASS signoff-top (2032 s)
    PASS checks (1349 s)
    FAIL handoff (72 s)
    3 passed, 1 failed

Sign-off's verdicts, both with the release bars and the record compared, and report version
1.6d::

    SIGNOFF PASS journal_bank
    SIGNOFF PASS journal

The figures equal R18's: bank setup +108.7 ps at SS and hold +10.1 ps at FF, top setup
+11.9 ps and hold +9.3 ps, top power 149.7 mW (estimate) and drop 1.76%, 10,016 and 51,312
placed cells. The four base files equal the digests in ``runs/base_layout.sha256``, so the
build repeats byte for byte on the new machine::

    4966702c61dfdff4c25a978f4d1e293e2aa1e57f9b2c2498ab23d8a8523e54d8  build/journal_bank/6_final.def
    ce80e082a80375f10dddd3d034c3ac13331a4de820f036a5a733091f97bbb899  build/journal_bank/6_final.gds
    66249fc397197313b276f27c80d16eb6b2c8abdfceab3657cd4ad2d4bf215347  build/journal/6_final.def
    1c9d33643358047a3850ec3ab5044c4933ced8576db2daef17295ef7a62d6181  build/journal/6_final.gds

Every own check of ``make checks`` passed with R18's figures: rules reports 0, 0, 0 at both
levels; SLVT 0.1% and 2.3%; widest plain channel 0.16 um; flat insertion within its 600 ps
limit; flat timing +12.2 ps setup and +9.2 ps hold; scan shift 8 of 8 and 64 of 64 chains;
every flop on a chain (1,855 and 10,646, spares included); spare groups 16 and 29.

The hand-off step fails, as the fixed target now reports, on the SS model alone::

    worst setup difference +5.15 ps at rq_lba[3]
    rq_lba[3] setup: model slack 458.3 ps, routed 453.2 ps
    FAIL

TT and FF pass with worst differences of 2.98 and 2.24 ps, and the models' clock insertion
equals the routed design's at every corner. The item stays open as ``handoff-liberty-ss``.

Model writers
-------------

``make model-writer-case`` ran in the same build. The router's model and OpenSTA's model of the
small design of ``tests/cases/model_writer`` against the design's own timing at SS (the log names
the router by its tool; that excerpt as printed is kept under ``tools/``)::

    model written by the router:
      in1 setup slack: design 843.5 ps, model 843.5 ps
      in3 setup slack: design 917.2 ps, model 903.4 ps
      in4 setup slack: design 914.7 ps, model 901.0 ps
      in5 setup slack: design 918.5 ps, model 905.1 ps
      max clock tree path (first value): 242.53 ps
    model written by sta:
      in1 setup slack: design 843.5 ps, model 843.5 ps
      in3 setup slack: design 917.2 ps, model 917.2 ps
      in4 setup slack: design 914.7 ps, model 914.7 ps
      in5 setup slack: design 918.5 ps, model 918.5 ps
      max clock tree path (first value): 22.53406 ps
    design: clock latency 22.1 to 242.5 ps, the block's own tree included

OpenSTA's writer is right on the adder's port paths and leaves the hardened block's own clock
tree out of the insertion, which explains the 154.0 ps of insertion that OpenROAD's writer gave
for the top from its final DEF (379.7 ps routed). It also writes its check arcs as single values,
without the clock-slew axis that the router's tables have. Neither writer stands in, and the
hand-off keeps the router's models with the item open.

Rehearsals on sign-off 1.6d
---------------------------

The three rehearsal configurations ran again in this build, each a whole run with the record
compared, on the ECO databases that ``make rehearsal-bank-eco`` and ``make rehearsal-revision``
wrote from this run's base (the ECO stages' base checks passed against the digests above):

==========================  ==============  =====================================  ================
Configuration               Verdict         frozen (added, removed, resized,      Timing (setup,
                                            moved, nets rerouted)                  hold)
==========================  ==============  =====================================  ================
rehearsal_revision          SIGNOFF PASS    0, 0, 0, 0, 4                          +11.9, +9.3 ps
rehearsal_bank              SIGNOFF PASS    0, 0, 0, 0, 8                          +108.4, +10.1 ps
rehearsal_bank_top          SIGNOFF OPEN    stops (see below)                      +11.9, +9.3 ps
==========================  ==============  =====================================  ================

``equiv`` and ``rtl`` passed in all three; mutants scored 93.3% in the revision rehearsal and
in the bank rehearsal's top configuration, and 90.0% in the bank rehearsal, with its bank-level
bench. The bank rehearsal's top configuration passed its 30 other checks, ``levels`` on the
changed bank's report and ``record`` among them, and is SIGNOFF OPEN on ``frozen`` alone. Run
times: 29, 13 and 27 minutes.

``frozen`` of the bank rehearsal's top configuration stops as before (``signoff run
signoff/rehearsal_bank_top.toml --only frozen``, 7 s)::

    OPEN  frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself

The row ``rehearsal_bank_top:frozen`` in ``signoff/pending`` stays, with the ECO stage's base
check standing in.

Hook cases
----------

``make hooks-bad-bank hooks-bad-top`` ran on this build's floorplan databases. Each hook stopped
with its own error on its broken copy::

    hook stopped: spare cells: port scan_en missing or unconnected      (bank and top)
    hook stopped: revision ties: 14 cells match u_registers.u_revision.*, not 16
    hook stopped: revision ties: 7 ties drive logic, not 8
    hook stopped: revision ties: 7 bits found, not 8
    hook stopped: revision ties: u_registers.u_revision.extra_tie is no tie of a bit
    hook stopped: revision ties: bit 0 has 2 ties in use, not 1
    hook stopped: revision ties: bit 0 drives 2 cells, not the read multiplexer alone

The driver fails when a hook runs to its end, as the spare-cell hook does on the unbroken bank
floorplan (16 groups of 8 cells), and when it stops for another reason, as a first case with
the extra reader on bit 1 did: on the floorplan database bit 0 found no free row first, since
nothing is placed yet, so every case now breaks bit 0 or the count. Three stop conditions have
no bad input yet: a missing master, no free place for a spare group, and no free row beside the
read multiplexer.
