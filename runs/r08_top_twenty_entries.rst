R08: the top placed at 20 index entries
=======================================

``INDEX_ENTRIES`` was raised from 12 to 20, the setting that comes nearest the block's planned
size of about 113,000 placed cells, and the top was synthesized and placed again with the
unchanged RTL otherwise. Synthesis gave 35,650 cells for the top's own logic (31,311 at 12) and
placement 43,487 cells. Setup at placement failed by 143.7 ps::

    stage 3_place, mode func, slow corner, 5% derates, 35/8 ps uncertainty, placement parasitics
    setup worst slack -143.7 ps, wns -143.7 ps, tns -60849.8 ps
    hold worst slack 5.9 ps

The failing endpoints, grouped by start and end:

======================================================  =====  ==========
Start and end                                           Paths  Worst (ps)
======================================================  =====  ==========
``dr_ready`` to ``u_query.u_filter.count``              1536   -143.7
``dr_ready`` to ``u_query.u_pipeline.a_changed``        3      -77.0
``u_hold.partial_slot`` to ``u_hold.hold_slot``         24     -69.3
``u_pipeline.q_lba`` to ``u_pipeline.c_hit``            48     -45.3
``u_pipeline.r_winner_lba_low`` to ``a_serve_slot``     6      -40.9
``dr_ready`` to ``u_drain.dr_lba``                      3      -20.5
``u_skid.read_select`` to ``u_ring.head``               6      -10.8
======================================================  =====  ==========

The worst path starts at ``dr_ready`` (470 ps input budget), selects the done record of the
drain engine by the transfer of the last beat, decodes the command's original range into
blocks and decrements the overflow filter's counters, all in one cycle. At 12 entries the same
path met timing. The select between the drain's record and a held or discarded one sits ahead
of the decoder, so ``dr_ready`` sees the whole decode, and the wider entry array spreads the
filter's 512 counters over a larger area. The compare (``c_hit``) and the serve slot are short
by 41 to 45 ps at 20 entries.

These paths were fixed in the RTL, without a change of cycle behaviour at any port (run R09).
