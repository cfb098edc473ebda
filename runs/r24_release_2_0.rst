R24: release 2.0, the release run
=================================

Release 2.0 was built and judged by one run of ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 9376599, with ``build/`` an empty folder, on sign-off 1.6d. It took
183 minutes (11:00 to 14:03)::

    PASS signoff-bank-850mhz (476 s)
    FAIL signoff-bank-1ghz (374 s)
    PASS signoff-top-850mhz (1737 s)
    FAIL signoff-top-1ghz (1263 s)
    PASS checks (1140 s)
    PASS handoff (73 s)
    FAIL rehearsal-revision (2709 s)
    FAIL rehearsal-bank (3195 s)

The four base files equal the digests in ``runs/base_layout.sha256``, which R23 wrote from the
working build::

    581f9b2edd73dd9096cf1d0bec00858d7b9d43a7f8d0461c1889d054adfafebf  build/journal_bank/6_final.def
    76320f91174db43de695a1a9a9026cdc6d30f0cdf15618395801511cf2ec147a  build/journal_bank/6_final.gds
    058c243a1c3b0108c88986a973afdfbac034d3f969885e6a4461164cd62a47dc  build/journal/6_final.def
    c0ba0d55728224fe5176ec868dd07e305082fc10041c89266694b4636e0de25d  build/journal/6_final.gds

A first release run, of commit 3b6e7e5, was stopped after its four sign-off steps. The top's
850 MHz configuration failed ``levels``, ``ir`` and ``record``::

    fail journal_bank: build/signoff/journal_bank_1ghz/report.json says FAIL
    fail drop/VDD: 2.0504 % (at most 2), 14.4 mV at u_bank2 (62.451, 50.32)
    fail power_mw: 171.51, recorded as 150.14 (within 3)

Its macro entry named no report, so sign-off took a run of ``journal_bank`` from
``build/signoff``, and with both grades' runs there it took the 1 GHz one, the newer in the
release order (R23 had run the grades the other way round). The banks were then counted at
1 GHz in power and drop. Commit 56abcbc names ``build/signoff/journal_bank/report.json`` in
``journal.toml`` and ``rehearsal_revision.toml``, as the 1 GHz configurations name theirs.

Sign-off
--------

Verdicts under the release bars, with the record compared::

    SIGNOFF PASS journal_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL journal_bank_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF PASS journal: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL journal_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels

``record`` passed 21 of 21 and 22 of 22 items in the 850 MHz configurations. The 1 GHz
configurations fail on the bench fault of the locked bench alone (R23, and ``signoff/pending``),
and the top's ``levels`` with the bank's 1 GHz run. Every figure equals R23's:

==============================  ===============  ===============  ===============  ===============
Figure                          bank, 850 MHz    bank, 1 GHz      top, 850 MHz     top, 1 GHz
==============================  ===============  ===============  ===============  ===============
setup at SS (func)              +105.0 ps        +53.1 ps         +109.5 ps        +23.5 ps
hold at FF                      +10.1 ps         +10.1 ps         +9.5 ps          +9.5 ps
power (estimate)                29.9 mW          35.2 mW          150.1 mW         176.8 mW
verdict, release bars           PASS             FAIL             PASS             FAIL
==============================  ===============  ===============  ===============  ===============

The five worst setup and hold paths of each level and grade (``make worst-paths`` on this run's
reports)::

    journal_bank (build/signoff/journal_bank)
      5 worst setup paths
            slack  mode        corner  group                                         start -> end
         +105.0 ps  func        SS      output port budget -917 ps (clk)              u_write.cr_slot[0]$_DFFE_PP_ -> cr_slot[0]
         +107.5 ps  func        SS      output port budget -917 ps (clk)              u_write.cr_slot[4]$_DFFE_PP_ -> cr_slot[4]
         +108.3 ps  func        SS      output port budget -917 ps (clk)              u_write.cr_slot[3]$_DFFE_PP_ -> cr_slot[3]
         +108.8 ps  func        SS      output port budget -917 ps (clk)              u_write.cr_slot[2]$_DFFE_PP_ -> cr_slot[2]
         +109.1 ps  func        SS      output port budget -917 ps (clk)              u_read.rt_stream$_SDFFE_PP0P_ -> rt_stream
      5 worst hold paths
            slack  mode        corner  group                                         start -> end
          +10.1 ps  func,shift  FF      reg to reg, scan input (clk)                  u_read.rt_data[146]$_DFF_P_ -> u_read.rt_data[133]$_DFF_P_/SI
          +10.2 ps  func,shift  FF      reg to reg, scan input (clk)                  u_write.cr_crc[30]$_DFFE_PP_ -> u_write.write_data[189]$_DFF_P_/SI
          +10.3 ps  func,shift  FF      reg to reg, scan input (clk)                  u_read.rt_data[174]$_DFF_P_ -> u_read.rt_data[129]$_DFF_P_/SI
          +10.3 ps  func,shift  FF      reg to reg, scan input (clk)                  u_read.rt_data[122]$_DFF_P_ -> u_read.rt_data[57]$_DFF_P_/SI
          +10.5 ps  func,shift  FF      input port budget, min 0 ps, scan input (clk)  scan_in[3] -> u_read.rt_crc[2]$_DFFE_PP_/SI

    journal_bank_1ghz (build/signoff/journal_bank_1ghz)
      5 worst setup paths
            slack  mode        corner  group                                         start -> end
          +53.1 ps  func        SS      input port budget 650 ps into clock gate (clk)  wr_valid -> u_input_gate.u_icg/ENA
          +66.0 ps  func        SS      output port budget -780 ps (clk)              u_write.cr_slot[0]$_DFFE_PP_ -> cr_slot[0]
          +68.5 ps  func        SS      output port budget -780 ps (clk)              u_write.cr_slot[4]$_DFFE_PP_ -> cr_slot[4]
          +69.3 ps  func        SS      output port budget -780 ps (clk)              u_write.cr_slot[3]$_DFFE_PP_ -> cr_slot[3]
          +69.8 ps  func        SS      output port budget -780 ps (clk)              u_write.cr_slot[2]$_DFFE_PP_ -> cr_slot[2]
      5 worst hold paths
            slack  mode        corner  group                                         start -> end
          +10.1 ps  func,shift  FF      reg to reg, scan input (clk)                  u_read.rt_data[146]$_DFF_P_ -> u_read.rt_data[133]$_DFF_P_/SI
          +10.2 ps  func,shift  FF      reg to reg, scan input (clk)                  u_write.cr_crc[30]$_DFFE_PP_ -> u_write.write_data[189]$_DFF_P_/SI
          +10.3 ps  func,shift  FF      reg to reg, scan input (clk)                  u_read.rt_data[174]$_DFF_P_ -> u_read.rt_data[129]$_DFF_P_/SI
          +10.3 ps  func,shift  FF      reg to reg, scan input (clk)                  u_read.rt_data[122]$_DFF_P_ -> u_read.rt_data[57]$_DFF_P_/SI
          +10.5 ps  func,shift  FF      input port budget, min 0 ps, scan input (clk)  scan_in[3] -> u_read.rt_crc[2]$_DFFE_PP_/SI

    journal (build/signoff/journal)
      5 worst setup paths
            slack  mode        corner  group                                         start -> end
         +109.5 ps  func        SS      input port budget 590 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[192]$_DFF_P_/D
         +109.6 ps  func        SS      input port budget 590 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[108]$_DFF_P_/D
         +109.6 ps  func        SS      input port budget 590 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[150]$_DFF_P_/D
         +109.6 ps  func        SS      input port budget 590 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[24]$_DFF_P_/D
         +109.6 ps  func        SS      input port budget 590 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[66]$_DFF_P_/D
      5 worst hold paths
            slack  mode        corner  group                                         start -> end
           +9.5 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data[37]$_DFF_P_ -> u_log_port.sram_wdata[2]$_DFF_P_/SI
           +9.6 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data[157]$_DFF_P_ -> u_query.u_engine.rs_data[197]$_DFF_P_/SI
           +9.6 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data[249]$_DFF_P_ -> u_query.u_engine.rs_data[254]$_DFF_P_/SI
           +9.6 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data_id[6]$_DFF_P_ -> u_query.u_engine.rs_data_id[4]$_DFF_P_/SI
           +9.6 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data[201]$_DFF_P_ -> u_query.u_pipeline.c_legal$_DFF_P_/SI

    journal_1ghz (build/signoff/journal_1ghz)
      5 worst setup paths
            slack  mode        corner  group                                         start -> end
          +23.5 ps  func        SS      input port budget 500 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[192]$_DFF_P_/D
          +23.6 ps  func        SS      input port budget 500 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[108]$_DFF_P_/D
          +23.6 ps  func        SS      input port budget 500 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[150]$_DFF_P_/D
          +23.6 ps  func        SS      input port budget 500 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[24]$_DFF_P_/D
          +23.6 ps  func        SS      input port budget 500 ps (clk)                rq_lba[9] -> u_query.u_pipeline.query_near_low[66]$_DFF_P_/D
      5 worst hold paths
            slack  mode        corner  group                                         start -> end
           +9.5 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data[37]$_DFF_P_ -> u_log_port.sram_wdata[2]$_DFF_P_/SI
           +9.6 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data[157]$_DFF_P_ -> u_query.u_engine.rs_data[197]$_DFF_P_/SI
           +9.6 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data[249]$_DFF_P_ -> u_query.u_engine.rs_data[254]$_DFF_P_/SI
           +9.6 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data_id[6]$_DFF_P_ -> u_query.u_engine.rs_data_id[4]$_DFF_P_/SI
           +9.6 ps  func,shift  FF      reg to reg, scan input (clk)                  u_query.u_engine.rs_data[201]$_DFF_P_ -> u_query.u_pipeline.c_legal$_DFF_P_/SI

Own checks and hand-off
-----------------------

``make checks`` passed every check, with R23's figures: flat timing +121.5 ps setup and +4.8 ps
hold at 850 MHz, and +35.5 and +4.8 ps at 1 GHz; flat insertion 550.7 ps at SS. ``make handoff``
passed every view check in both grades::

    SS   worst setup difference -0.77 ps at dr_lba[40], hold -1.02 ps at scan_out[47]   PASS
    TT   worst setup difference -0.83 ps at dr_lba[40], hold -0.48 ps at scan_out[8]    PASS
    FF   worst setup difference -0.47 ps at scan_out[17], hold -0.41 ps at scan_out[24] PASS

The bank's views are written one corner a session, so its fast view has the fast
clock-to-output (``cr_valid`` 164 ps at FF against 311 ps at SS in the first table entry).

Rehearsals
----------

==============================  ============  ================================================
Configuration                   Verdict       Items
==============================  ============  ================================================
rehearsal_revision              PASS          31 passed; frozen 4 of 4
rehearsal_revision_1ghz         FAIL          bench fault: bench, coverage, mutants, gatesim,
                                              levels
rehearsal_bank                  FAIL          mutants alone: 83.3% of 30 caught (at least 85)
rehearsal_bank_1ghz             FAIL          bench fault: bench, coverage, mutants, gatesim
rehearsal_bank_top              FAIL          levels alone, since rehearsal_bank failed
rehearsal_bank_top_1ghz         FAIL          bench fault, and levels
==============================  ============  ================================================

The bank rehearsal's 850 MHz configuration failed on mutants, where R23 caught 90.0% on the same
RTL and bench. Sign-off draws the mutants afresh for each build folder, and this draw left five
survivors in the bank's write and read logic::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    survivor 0 (all): bank_write.sv:48: u_write.in_valid stuck at 1 in 'hold_valid && in_valid'
    survivor 2 (all): bank_stream.sv:95: bit 0 of a constant inverted in 'ready <= 1'b0;'
    survivor 10 (all): bank_read.sv:55: u_read.reset_late stuck at 0
    survivor 11 (all): bank_write.sv:169: reset stuck at 0 as the condition of 'cr_valid <= 1'b0;'

These are misses of the bank rehearsal's own bench, which needs better tests. The item stands in
``signoff/pending`` as ``rehearsal_bank:mutants``. Its top configuration then fails ``levels``
on the bank's report and passes every other check.

Not done in this run: the bank rehearsal at SIGNOFF PASS, and the 1 GHz grade at SIGNOFF PASS
at any level (the bench fault).
