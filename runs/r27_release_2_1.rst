R27: release 2.1, the release run
=================================

Release 2.1 was built and judged by one run of ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 25e3d92, with ``build/`` an empty folder, on sign-off 1.6d. It took
242 minutes (21:59 to 02:02), the landing checks of the same commit running beside it for its
first 16 minutes::

    PASS signoff-bank-850mhz (381 s)
    PASS signoff-bank-1ghz (268 s)
    PASS signoff-top-850mhz (2222 s)
    PASS signoff-top-1ghz (1735 s)
    PASS checks (1881 s)
    PASS handoff (95 s)
    PASS rehearsal-revision (3678 s)
    PASS rehearsal-bank (4315 s)

Every step passed. The four base files equal the 2.0 digests in ``runs/base_layout.sha256``, so
the masks are release 2.0's and no file differs::

    581f9b2edd73dd9096cf1d0bec00858d7b9d43a7f8d0461c1889d054adfafebf  build/journal_bank/6_final.def
    76320f91174db43de695a1a9a9026cdc6d30f0cdf15618395801511cf2ec147a  build/journal_bank/6_final.gds
    058c243a1c3b0108c88986a973afdfbac034d3f969885e6a4461164cd62a47dc  build/journal/6_final.def
    c0ba0d55728224fe5176ec868dd07e305082fc10041c89266694b4636e0de25d  build/journal/6_final.gds

What changed since release 2.0 is the drain-run rule of the interface and the reference model,
the bank's bench of record, and an own check of the top's bench on the bank's routed netlist
(R26). The RTL, the constraints, the flow and the layout did not change.

Sign-off
--------

Verdicts under the release bars, with the record compared::

    SIGNOFF PASS journal_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS journal_bank_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS journal: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS journal_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ===============  ===============  ===============  ===============
Figure                          bank, 850 MHz    bank, 1 GHz      top, 850 MHz     top, 1 GHz
==============================  ===============  ===============  ===============  ===============
setup at SS (func)              +105.0 ps        +53.1 ps         +109.5 ps        +23.5 ps
hold at FF                      +10.1 ps         +10.1 ps         +9.5 ps          +9.5 ps
power (estimate)                29.7 mW          34.9 mW          149.5 mW         175.4 mW
static drop, worst rail         0.164%           0.192%           1.75%            2.05%
coverage, lines and branches    100%, 100%       100%, 100%       99.4%, 99.0%     99.1%, 98.5%
mutants, all and control        30/30, 20/20     30/30, 20/20     28/30, 18/20     28/30, 18/20
bench and gate-level runs       3 of 3           3 of 3           12 of 12         12 of 12
verdict, release bars           PASS             PASS             PASS             PASS
==============================  ===============  ===============  ===============  ===============

Against release 2.0 (R24), timing is the same to the tenth of a picosecond, since the layout is.
The bank's power now comes from its bench of record (29.90 and 35.24 mW before), and each bank
copy counts with it at the top, whose power falls by 0.4% and 0.8% and whose worst drop by
0.01 and 0.02 points (1.76% and 2.07% before, against 2.0% and 2.2%). The record check passed at
every configuration, the bank's against the rows that R26 wrote and the top's within 1% of
release 2.0's rows, which were written again afterwards with ``--only power --record`` on the
working build (commit c334761).

The five worst setup and hold paths of each level and grade (``scripts/worst_paths.py`` on this
run's reports, as ``make worst-paths``) are R24's, path for path::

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

The model's change
------------------

The whole diff of the reference model between release 2.0 (commit 51c9a89) and this release, the
only change of ``tb/journal_model_pkg.sv``::

    diff --git a/tb/journal_model_pkg.sv b/tb/journal_model_pkg.sv
    index b90ce73..9e60f3e 100644
    --- a/tb/journal_model_pkg.sv
    +++ b/tb/journal_model_pkg.sv
    @@ -175,6 +175,7 @@ package journal_model_pkg;
         int alloc_lo = 2;
         int commit_lo = 3;
         int commit_hi = 24;
    +    int drain_due = 28;                 // first drain beat of a command due, counted as commit_hi
         int discard_lo = 1;
         int discard_hi = 24;
         int window = 3;
    @@ -581,11 +582,16 @@ package journal_model_pkg;
           return 0;
         endfunction
     
    -    // Whether dr_valid must stay high in this cycle: the next sector is
    -    // committed for certain and no discarded command lies before it.
    +    function longint drain_edge_due(command c);
    +      longint n = leave_of_last(c);
    +      return n == NEVER ? NEVER : n + drain_due - 1;
    +    endfunction
    +
    +    // Whether dr_valid must stay high in this cycle: a command is under way,
    +    // or the next one's first beat is due and no discarded command lies before it.
         function bit run_continues(longint at);
           command c = drain_cmd != null ? drain_cmd : next_drain();
    -      if (c == null || !c.complete || commit_edge_hi(c) > at)
    +      if (c == null || !c.complete || (drain_cmd == null && drain_edge_due(c) > at))
             return 0;
           if (drain_cmd == null)
             foreach (framing_allocs[i])

Own checks and hand-off
-----------------------

``make checks`` passed every check with R24's figures: flat timing +121.5 ps setup and +4.8 ps
hold at 850 MHz, and +35.5 and +4.8 ps at 1 GHz; flat insertion 550.7 ps at SS. Its new check,
the top's bench with the bank's routed netlist in the bank's place, passed all 12 runs in both
grades. ``make handoff`` passed every view check in both grades, with R24's differences (SS
-0.77 ps setup and -1.02 ps hold, TT -0.83 and -0.48 ps, FF -0.47 and -0.41 ps).

Rehearsals
----------

Both rehearsals ran on the 2.0 layout, the ECO stage timing the 1 GHz grade, and each was judged
in both grades under the release bars::

    SIGNOFF PASS rehearsal_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rehearsal_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rehearsal_bank_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rehearsal_bank_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rehearsal_revision: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rehearsal_revision_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The revision rehearsal routed 4 nets and the bank rehearsal 8 in each copy. In every run
``frozen`` counted no base change, and the rules reports of the changed databases passed. The
bank rehearsal's bench of record carries its test as a patch, so its mutants count at the
release: 30 of 30 and 20 of 20, where R24 caught 25 of 30, with 100% of its 172 lines and 76
branches. Its top configurations read the changed bank's run of their grade for ``levels``.


Not done in this run: the global-route overflow of the top stays at 4 edges (``grt-overflow-top``).
The pictures were not drawn again, since the layout is R23's.
