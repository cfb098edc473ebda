R25: the bank's own bench on its ports
=====================================

The bank rehearsal failed its 850 MHz sign-off in the release run R24 on mutants alone: 25 of 30
caught (83.3%, at least 85). Its five survivors were the same five in R23's run of the same
draw, where the rehearsal's bank-level bench (``eco_bank_ready_tb``) caught two of them and the
run passed at 90.0%. R24 ran with the release bars, and at a release sign-off counts only the
design's own bench for coverage and mutants. The bank's design bench is the top's bench, with the
bank standing as ``journal_tb.dut.u_bank0``, and the five survivors show only on the bank's ports:

=====  ==================================================  =========================================
Draw   Mutant (the rehearsal's RTL)                        Why the top's bench cannot see it
=====  ==================================================  =========================================
0      ``in_valid`` stuck at 1 in ``hold_drop``            review S-2: only a discarded sector's beat
2      ``ready`` reset value inverted (``bank_stream``)    review S-3: the top is in reset then
10     ``reset_late`` stuck at 0 (the rehearsal's change)  the top requests nothing in those cycles
11     ``cr_valid`` without reset                          review S-4: the top is in reset then
28     ``u_return_gate`` enable stuck at 1                 review S-5: ``rs_data`` has no meaning then
=====  ==================================================  =========================================

The base bank's release draw has four of them (all but ``reset_late``) among its 30 and passes
at 26 of 30, the fewest that pass.

The bench
---------

``tests/cases/bank_ports_tb.sv`` drives one bank on its ports as the specification's Bank
partition section describes them, with its own draw of numbers, and checks in every cycle:
each sector's report (3 or 4 cycles after its beat 15, its slot, and the CRC-32C of its bytes,
computed in the bench), each read's beats, ``rt_last`` and ``rt_crc``, the credit rule of the
drain stream, that ``rt_data``, ``rt_stream``, ``rt_crc``, ``cr_slot`` and ``cr_crc`` hold
between their events, and that ``cr_valid``, ``rt_valid``, ``rt_last`` and ``rd_ready`` are low
from the second edge of each reset. ``test=traffic`` (seed 1) sends random writes with gaps,
random idle write pins and abandoned sectors, and reads on both streams, in the last phase with
requests back to back while ``rd_ready`` is high, which fills a stream's second waiting entry.
``test=reset`` (seed 2) puts a reset of 2, 3 and 5 cycles in each of the 8 cycles from a
sector's beat 15 on. Both runs take under 10 us of simulated time.

It is an extra bench in ``signoff/journal_bank.common.toml``, so all four bank configurations
run it, in coverage and mutants, except at a release. ``make bank-bench`` runs both tests on the
bank's RTL in the simulator, and ``make bank-bench-bad`` runs ``test=reset`` on a copy whose
``cr_valid`` keeps no reset (``tests/cases/bank_cr_reset_bad.sed``): it fails with
``cr_valid 1 ... after the second edge with rst_n low`` at four resets. Both are in the landing
checks (``ci-bank-bench``).

Before it went into the configurations, each survivor and two mutants of the third stream entry
were put into copies of the RTL by hand and run in Verilator: every one failed at least one of
the bench's runs (``cr_valid`` without reset fails ``test=reset`` only; ``in_valid`` in the drop
term and the third entry fail ``test=traffic`` only). The base RTL passed all runs in Verilator
and in the simulator's four-state mode, at 1.176 and 1.0 ns, and so did the rehearsal's RTL.

The first version of the bench did not build in sign-off's coverage runs: Verilator's line
coverage put a counter into each function called inside an expression of a waiting process, and
the compiler gave those lambdas one symbol (``... is already defined``). The per-cycle work now
runs in a falling-edge process of functions, and the initial block only waits and sets knobs.

Runs
----

All in the working build, whose base layout equals the release build's digests, on sign-off
1.6d, at 850 MHz:

- ``signoff run signoff/journal_bank.toml --only design,bench,gatesim,coverage,mutants`` (own
  output folder): coverage 100% of lines (164) and branches (73), mutants 30 of 30 and 20 of 20.
  By the top's bench alone, as at a release: lines 98.2%, branches 98.6%, mutants 86.7%.
- ``signoff run signoff/journal_bank.toml --release``: SIGNOFF PASS, 29 passed, figures as R24
  (setup +105.0 ps, hold +10.1 ps, 29.9 mW). The extra bench does not run at a release.
- ``signoff run signoff/rehearsal_bank.toml``: SIGNOFF PASS, 30 passed; coverage 100% (172 lines,
  76 branches), mutants 30 of 30 and 20 of 20. All five survivors of R24 are caught: draw 0 by
  ``test=traffic``, 2, 11 and 28 by ``test=reset``, and 10 by ``eco_bank_ready_tb``.
- ``signoff run signoff/rehearsal_bank_top.toml``, after it: SIGNOFF PASS, 30 passed, ``levels``
  among them; setup +109.5 ps, hold +9.5 ps, 150.1 mW, as R24's top.
- ``signoff run signoff/rehearsal_bank.toml --release`` (own output folder): SIGNOFF FAIL on
  mutants alone, 25 of 30 (83.3%), the same five survivors as R24.

The pending row ``rehearsal_bank:mutants`` was removed, since sign-off fails a row that nothing
fails under ("remove the row") in a run without the release bars. The bank rehearsal under the
release bars stays an open item in the README: no run of the top's bench can reach the five
survivors, and sign-off counts the bank's own benches only outside a release.

Not run: the 1 GHz configurations (they fail on the bench fault of the locked bench, as in R24),
a new release run, and the gate-level runs of the new bench (sign-off runs extra benches in
coverage and mutants only, on the RTL).
