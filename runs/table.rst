Runs
===  ============  ================  ==========  ========  =========  ========  =====  ==========  ========================
Run  Level         Stage reached     WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Record
===  ============  ================  ==========  ========  =========  ========  =====  ==========  ========================
R01  journal_bank  global placement  -90.5       -202.6    14.2       0.0995    n/a    1,447       r01_bank_placement.rst
R01  journal_bank  placement         0 (+51.0)   0         13.8       n/a       n/a    1,450       r01_bank_placement.rst
R02  journal       global placement  0 (+21.2)   0         22.8       0.099     n/a    n/a         r02_top_placement.rst
R02  journal       placement         0 (+27.0)   0         22.8       n/a       n/a    6,462       r02_top_placement.rst
R03  journal_bank  global route      0 (+69.1)   0         10.2       0         n/a    1,566       r03_bank_backend.rst
R03  journal_bank  final             0 (+115.8)  0         10.0       n/a       0      1,566       r03_bank_backend.rst
R05  journal       global route      -2.1        -10.7     10.1       51        n/a    6,980       r05_top_backend.rst
R05  journal       final             0 (+26.3)   0         9.4        n/a       0      6,985       r05_top_backend.rst
R06  journal       sign-off          0 (+26.3)   0         9.4        n/a       1,790  6,985       r06_top_signoff.rst
R07  journal       route (failed)    n/a         n/a       n/a        n/a       159    n/a         r07_top_drop_attempt.rst
R08  journal       placement         -143.7      -60,850   5.9         n/a       n/a    6,918       r08_top_twenty_entries.rst
R09  journal       placement         0 (+42.3)   0         20.5       n/a       n/a    7,346       r09_query_timing.rst
R10  journal_bank  final             0 (+104.1)  0         10.1       n/a       0      1,587       r10_bank_clock_pin.rst
R10  journal_bank  sign-off          0 (+106.1)  0         9.9        n/a       0      1,587       r10_bank_clock_pin.rst
R11  journal       final             0 (+13.4)   0         9.3        10        0      8,014       r11_stage_timing.rst
R12  journal       global route      0 (+33.9)   0         10.1       2         n/a    7,941       r12_top_closure.rst
R12  journal       final             0 (+37.4)   0         5.3        n/a       0      7,941       r12_top_closure.rst
R12  journal       sign-off          0 (+38.2)   0         6.1        n/a       0      7,941       r12_top_closure.rst
R13  journal_bank  release           0 (+106.1)  0         9.9        n/a       0      1,587       r13_release.rst
R13  journal       release           0 (+38.2)   0         6.1        2         0      7,941       r13_release.rst
R14  journal_bank  final             0 (+106.2)  0         10.2       n/a       0      1,587       r14_bank_open_parasitics.rst
R15  journal_bank  sign-off          0 (+108.7)  0         10.1       n/a       0      1,593       r15_base_1_1.rst
R15  journal       global route      0 (+42.2)   0         10.0       1         n/a    7,946       r15_base_1_1.rst
R15  journal       sign-off          0 (+11.9)   0         9.3        n/a       0      7,857       r15_base_1_1.rst
R16  journal       ECO sign-off      0 (+11.9)   0         9.3        n/a       0      7,857       r16_revision_rehearsal.rst
R17  journal_bank  ECO sign-off      0 (+108.4)  0         10.1       n/a       0      1,593       r17_bank_rehearsal.rst
R18  journal_bank  release           0 (+108.7)  0         10.1       n/a       0      1,593       r18_release_1_1.rst
R18  journal       release           0 (+11.9)   0         9.3        1         0      7,857       r18_release_1_1.rst
R19  journal_bank  release           0 (+108.7)  0         10.1       n/a       0      1,593       r19_release_repeat.rst
R19  journal       release           0 (+11.9)   0         9.3        1         0      7,857       r19_release_repeat.rst
R20  journal       global route      0 (+29.0)   0         9.7        2         n/a    7,991       r20_release_1_1.rst
R20  journal_bank  release           0 (+108.7)  0         10.1       n/a       0      1,593       r20_release_1_1.rst
R20  journal       release           0 (+36.6)   0         6.1        2         0      7,991       r20_release_1_1.rst
R22  journal_bank  global placement  -102.6      -327.1    13.9       n/a       n/a    1,490       r22_trial_1ghz.rst
R22  journal_bank  placement         -8.1        -8.1      13.7       n/a       n/a    1,493       r22_trial_1ghz.rst
R22  journal       global placement  -60.4       -60.4     5.9        n/a       n/a    7,395       r22_trial_1ghz.rst
R22  journal       placement         0 (+17.9)   0         5.7        n/a       n/a    7,420       r22_trial_1ghz.rst
R23  journal       global route      0 (+18.9)   0         10.0       4         n/a    n/a         r23_base_2_0.rst
R23  journal_bank  sign-off          0 (+53.1)   0         10.1       n/a       0      1,617       r23_base_2_0.rst
R23  journal       sign-off          0 (+23.5)   0         9.5        n/a       0      8,028       r23_base_2_0.rst
R24  journal_bank  release           0 (+105.0)  0         10.1       n/a       0      1,617       r24_release_2_0.rst
R24  journal       release           0 (+109.5)  0         9.5        4         0      8,028       r24_release_2_0.rst
R25  journal_bank  release           0 (+105.0)  0         10.1       n/a       0      1,617       r25_bank_bench.rst
R26  journal_bank  sign-off          0 (+105.0)  0         10.1       n/a       0      1,617       r26_drain_rule_bank_bench.rst
R27  journal_bank  release           0 (+105.0)  0         10.1       n/a       0      1,617       r27_release_2_1.rst
R27  journal       release           0 (+109.5)  0         9.5        4         0      8,028       r27_release_2_1.rst
R28  journal_bank  final (T0)        0 (+38.5)   0         10.4       n/a       n/a    n/a         r28_power_trials.rst
R28  journal_bank  final (T1)        0 (+44.6)   0         10.1       n/a       0      1,629       r28_power_trials.rst
R28  journal       global route      0 (+28.4)   0         10.8       3         n/a    7,871       r28_power_trials.rst
R28  journal       final (T2)        0 (+24.0)   0         6.4        n/a       n/a    7,913       r28_power_trials.rst
R28  journal       final (T3)        0 (+29.7)   0         7.7        n/a       n/a    7,981       r28_power_trials.rst
R29  journal_bank  sign-off          0 (+106.0)  0         10.1       n/a       0      1,629       r29_candidate_3_0.rst
R29  journal       sign-off          0 (+122.1)  0         8.6        1         0      7,882       r29_candidate_3_0.rst
R30  journal       sign-off          0 (+121.0)  0         5.9        3         0      7,908       r30_candidate_query_gates.rst
R31  journal       global route      0 (+20.4)   0         10.1       3         n/a    7,998       r31_port_arbiters.rst
R31  journal       sign-off          0 (+113.2)  0         6.3        3         0      7,998       r31_port_arbiters.rst
===  ============  ================  ==========  ========  =========  ========  =====  ==========  ========================

The DRC count of a sign-off row is the sign-off deck's markers in rules that stock blocks do
not break, and that of a layout row the router's own markers. Hold is at FF. From R11 on, the
routed stage figures time the open extractor's SPEF and agree with sign-off's within 1 ps
(R11); earlier layout rows of the top read setup 30 to 50 ps worse than sign-off. R22, R23 and R28
rows and R31's global route are at the 1 GHz grade (1.000 ns), R24's to R27's, R29's and R30's and R31's sign-off at 850 MHz, and all earlier rows at 850 MHz
(1.176 ns). The other grade's figures of R23, R24, R27, R29, R30 and R31 are in their records.
