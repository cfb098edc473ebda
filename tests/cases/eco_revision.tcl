# Edit list of the revision rehearsal (tests/cases/eco_revision_rtl.patch). The revision byte goes
# from 0x01 to 0x02: bit 0 hands its loads from its TIEHI to its TIELO, and bit 1 from its TIELO
# to its TIEHI.
set ties u_registers.u_revision.g_bit
eco_move_loads "$ties\[0\].u_high" H "$ties\[0\].u_low" L
eco_move_loads "$ties\[1\].u_low" L "$ties\[1\].u_high" H
