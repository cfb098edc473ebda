Journal ports and registers
===========================

The journal (``journal``) takes atomic writes on its west edge, stages them
in a ring of 128 sectors held by four bank partitions, drains committed
sectors on its east edge and answers read queries on its south edge. The
register port and the clocks come in on the north edge. Everything except
the register front end runs on ``clk``. The register front end runs on
``clk_reg``, which is asynchronous to ``clk``.

This note gives what is seen at the ports and registers of ``journal`` and
at the pins of the bank partition ``journal_bank``. The specification
("Atomic-write journal: specification") gives the internals and derives the
sizes used here.

We count time in rising edges of the clock of the port. A beat *transfers
at edge n* when its valid and ready are both high just before edge n. A
register loaded at edge n drives its output in the cycle after edge n, and
the other side samples it at edge n+1. All ports are synchronous to one
clock except ``rst_n`` and ``rst_reg_n``. The ingress, drain and read
ports belong to ``clk``, the register port to ``clk_reg``.


Ports of ``journal``
--------------------

The ports are listed in the order of the module header.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  ======  =========  ==================================================
Port           Dir  Width   Clock      Meaning
=============  ===  ======  =========  ==================================================
``clk``        in   1                  core clock, 1.176 ns in ``func``, 10 ns in ``shift``
``rst_n``      in   1       async      core reset, active low
``clk_reg``    in   1                  register port clock, 10 ns, asynchronous to ``clk``
``rst_reg_n``  in   1       async      register front end reset, active low
``scan_en``    in   1       static     0 in mode ``func``, 1 in mode ``shift``
``scan_in``    in   [63:0]  chain      chain inputs, split as in the table below
``scan_out``   out  [63:0]  chain      chain outputs, same split as ``scan_in``
=============  ===  ======  =========  ==================================================

A scan chain stays in one clock domain, so each ``scan_in`` and
``scan_out`` bit belongs to the clock of its chain.

=========  =========  ==========================================
Bits       Clock      Chains
=========  =========  ==========================================
[7:0]      ``clk``    ``u_bank0``, passed straight to its pins
[15:8]     ``clk``    ``u_bank1``
[23:16]    ``clk``    ``u_bank2``
[31:24]    ``clk``    ``u_bank3``
[62:32]    ``clk``    the top's own 31 chains
[63]       clk_reg    the top's register front end
=========  =========  ==========================================

In the RTL, ``scan_out[63:32]`` is tied to 0 and the top's chains are
stitched in synthesis. The specification gives the chain lengths
(section Scan and modes).

Ingress
~~~~~~~

===============  ===  =======  ==================================================
Port             Dir  Width    Meaning
===============  ===  =======  ==================================================
``in_tdata``     in   [255:0]  beat data, byte j in bits [8j+7:8j]
``in_tvalid``    in   1        beat valid
``in_tlast``     in   1        last beat of the command
``in_tag``       in   [15:0]   command tag, sampled with the first beat
``in_lba``       in   [47:0]   start LBA, sampled with the first beat
``in_count``     in   [6:0]    sectors, 1 to 64, sampled with the first beat
``in_tready``    out  1        ready, from a flop
===============  ===  =======  ==================================================

Drain
~~~~~

===============  ===  =======  ==================================================
Port             Dir  Width    Meaning
===============  ===  =======  ==================================================
``dr_data``      out  [255:0]  beat data
``dr_valid``     out  1        beat valid
``dr_last``      out  1        beat 15 of a sector
``dr_end``       out  1        last beat of the command's last sector
``dr_tag``       out  [15:0]   command tag
``dr_lba``       out  [47:0]   LBA of this sector
``dr_error``     out  1        CRC re-check of this sector failed, valid with ``dr_last``
``dr_ready``     in   1        the NVMe side takes the beat
===============  ===  =======  ==================================================

Read query and answer
~~~~~~~~~~~~~~~~~~~~~

==================  ===  =======  ===============================================
Port                Dir  Width    Meaning
==================  ===  =======  ===============================================
``rq_valid``        in   1        query valid, no ready
``rq_id``           in   [7:0]    query identifier, returned on ``rs_id``
``rq_lba``          in   [47:0]   first LBA of the read
``rq_count``        in   [6:0]    sectors, 1 to 64
``rs_valid``        out  1        answer valid, one cycle per query
``rs_id``           out  [7:0]    ``rq_id`` of the query answered
``rs_code``         out  [1:0]    0 miss, 1 serve, 2 stall
``rs_lba``          out  [47:0]   first LBA served, or the query's LBA
``rs_count``        out  [6:0]    sectors served, or the query's count
``rs_data_valid``   out  1        serve beat valid, no ready
``rs_data``         out  [255:0]  serve beat data
``rs_data_last``    out  1        beat 15 of a served sector
``rs_data_error``   out  1        CRC re-check failed, valid with ``rs_data_last``
``rs_data_id``      out  [7:0]    ``rq_id`` of the serve this beat belongs to
==================  ===  =======  ===============================================

Register port
~~~~~~~~~~~~~

===============  ===  ======  ===================================================
Port             Dir  Width   Meaning
===============  ===  ======  ===================================================
``reg_req``      in   1       request level
``reg_write``    in   1       1 write, 0 read
``reg_addr``     in   [7:0]   register number
``reg_wdata``    in   [31:0]  write data
``reg_ack``      out  1       acknowledge level, from a flop
``reg_rdata``    out  [31:0]  read data, valid while ``reg_ack`` is high after a read
``reg_irq``      out  1       interrupt level, from a flop
===============  ===  ======  ===================================================

Every output of ``journal`` comes from a flop. Data outputs (``dr_data``,
``dr_tag``, ``dr_lba``, ``rs_data``, ``rs_lba`` and the like) have no
meaning while their valid is low and may be unknown after reset. The
control outputs ``in_tready``, ``dr_valid``, ``rs_valid``,
``rs_data_valid``, ``reg_ack`` and ``reg_irq`` are never unknown once the
resets have been applied.

A core reset also clears the flags that go with the valids: ``dr_last``,
``dr_end``, ``dr_error``, ``rs_data_last`` and ``rs_data_error`` read 0,
and ``rs_code`` reads 0 (miss), from the cycle in which the valids are
low until the first beat or answer after the reset. ``reg_rdata`` reads 0
after a register reset until the first read is acknowledged.

Port budgets
~~~~~~~~~~~~

The budgets are the external share of the cycle. Minimum input and output
delays are 0. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with
4 fF. The block comes in two speed grades of one layout: 850 MHz
(``clk`` 1.176 ns), the specification's, and 1 GHz (``clk`` 1.000 ns). The
core budgets of the 1 GHz grade keep the shares of the period that the
850 MHz budgets take (45% ingress, 40% drain, 50% query and answer), since
the SAS and NVMe neighbours run on the same clock. ``clk_reg`` and scan
shift run at 100 MHz in both grades.

======================================  =====  =======  ===================  ===================
Ports                                   Mode   Clock    850 MHz: in / out    1 GHz: in / out
======================================  =====  =======  ===================  ===================
``in_*`` inputs, ``in_tready``          func   clk      530 / 530 ps         450 / 450 ps
``dr_ready``, ``dr_*`` outputs          func   clk      470 / 470 ps         400 / 400 ps
``rq_*``                                func   clk      590 ps               500 ps
``rs_*``                                func   clk      590 ps (out)         500 ps (out)
``reg_*``                               func   clk_reg  4 / 4 ns             4 / 4 ns
``scan_in``, ``scan_out``               shift  chain    4 / 4 ns             4 / 4 ns
``rst_n``, ``rst_reg_n``                any    async    none                 none
``scan_en``                             any    static   none                 none
======================================  =====  =======  ===================  ===================

``rst_n`` and ``rst_reg_n`` reach only the first flop of their reset
synchronizer, and ``scan_en`` is held constant in each mode, so none of the
three is timed as a data input.


Ingress
-------

The SAS side sends one command as a run of beats, 16 beats per sector, beat
0 of sector 0 first. Byte j of a beat is ``in_tdata[8j+7:8j]`` and beat b
holds sector bytes 32b to 32b+31.

* The first beat after reset and the beat after any beat with ``in_tlast``
  are first beats. ``in_tag``, ``in_lba`` and ``in_count`` are sampled with
  the first beat and ignored on the others.
* A command of ``in_count`` = c carries 16c beats and ``in_tlast`` on beat
  16c-1.
* ``in_tready`` is low while the core is in reset or
  ``CONTROL.ingress_enable`` is 0. Otherwise it is high while at least 4
  ring slots are free, and it can be low when fewer are free. A full-rate
  stream with the drain running at full rate therefore sees no low cycle.
  ``in_tready`` can fall in any beat of a command. The one exception is
  the cycles after short commands with framing errors (section Errors).
* A beat that transfers at edge a is taken from the skid at edge a+1 and
  reaches the bank write bus and the index after that edge. A beat waits
  in the skid only while the ingress is stopped, and then ``in_tready``
  falls. In general a beat that transfers at edge a has left the skid by
  the first edge n > a at which ``in_tready`` is sampled high at both n
  and n+1.
* There is no bubble between commands: a first beat can transfer at the
  edge after the previous command's ``in_tlast`` beat.

Example: command A with count 1 and command B with count 2 at full rate.
A's beats transfer at edges 0 to 15 with ``in_tlast`` at edge 15, and A's
sideband is sampled at edge 0. B's first beat transfers at edge 16 with
B's sideband, and B's ``in_tlast`` at edge 47.

Errors
~~~~~~

================================  ==============================  ===========================================
Case                              Seen at                         Outcome
================================  ==============================  ===========================================
``in_count`` 0 or 65 to 127       first beat                      count error: beats up to and including
                                                                  ``in_tlast`` are taken and dropped, no slot,
                                                                  no index entry, no sequence number, no
                                                                  commit record
``in_tlast`` on beat i < 16c-1    beat i (early)                  framing error, beat i ends the command
no ``in_tlast`` on beat 16c-1     beat 16c-1 (late)               framing error, later beats up to and
                                                                  including ``in_tlast`` are taken and dropped
================================  ==============================  ===========================================

A command with a framing error is discarded whole. It keeps the slots it
took up to the error (a slot is taken at each sector's first beat), it
gets a commit record with the discard bit, its slots are freed without
draining, its index entry is cleared and it never appears on ``dr_*`` or
``rs_*``. Both kinds of error add 1 to ``CNT_DISCARD`` and set their sticky
bit in ``ERROR``, which raises ``reg_irq`` if enabled. The commands that
follow are framed and stored normally.

Every command with a count in range, good or discarded, takes one of
four entries in the commit queue from its last beat until its commit
record is written, about 6 to 9 cycles later. A command that ends with a
framing error in its first one or two beats takes an entry without the
16 beats that a sector needs. About three such commands within about 7
cycles fill the queue, and ``in_tready`` then falls for a few cycles. A
single one can also lower it for a cycle, when a sector record meets its
command header at the header SRAM, or when a command that ends in its
first beat writes its command header while a read waits for the header
SRAM, which then takes the SRAM before the next command opens. This
departs from the architecture plan (section Top units and pipeline),
which lets the ingress lower ``in_tready`` only for a full ring, a reset or
``CONTROL.ingress_enable``. The testbench accepts ``in_tready`` low in the
16 cycles after a beat that closes such a command.


Drain
-----

Committed sectors leave in ring order, which is arrival order of the
commands and sector order within a command. A beat transfers at edge n
when ``dr_valid`` and ``dr_ready`` are both high just before it.

* Once ``dr_valid`` is high it stays high, and ``dr_data``, ``dr_last``,
  ``dr_end``, ``dr_tag``, ``dr_lba`` and ``dr_error`` hold, until the beat
  transfers.
* ``dr_tag`` and ``dr_lba`` are constant over the 16 beats of a sector.
  ``dr_lba`` is the command's LBA plus the sector index, modulo 2^48.
* ``dr_last`` is high on beat 15 of every sector. ``dr_error`` is
  meaningful only with ``dr_last``. ``dr_end`` is high only on beat 15 of
  the command's last sector.
* A sector is *sent* when its beat 15 transfers. It then counts in
  ``CNT_DRAIN``, and, with ``dr_error``, in ``CNT_DRAIN_ERR`` and
  ``ERROR.drain_crc``.
* Discarded commands never appear. The drain passes each discarded
  command in ring order, within 16 cycles of the later of two edges: the
  send or pass of the command before it, and edge x+30 of its framing
  error. ``dr_valid`` can be low meanwhile, and the slots then free like
  any others.
* With ``CONTROL.drain_enable`` at 0, the drain stops at the next sector
  boundary: the sector under way is completed, and no beat of a new sector
  is offered until the bit is set again. Once that write has taken effect,
  which is before ``reg_ack`` rises, the Throughput rules apply again, and
  a first beat that fell due meanwhile is due then.
* Throughput: once the first beat of a command is offered, ``dr_valid``
  stays high in every cycle until the command's last sector is sent,
  whatever the pattern of ``dr_ready``. The run goes on into the next
  command without a low cycle once that command's first beat is due, as
  long as no discarded command lies between the two. A first beat is due
  28 cycles after the command's last beat transfers, which covers up to 9
  cycles to its commit record and 19 from the commit record to the drain
  port. When a command that ends with a framing error in its first one or
  two beats closes in those 28 cycles, its command header and commit
  record can hold the drain's reads for up to 5 cycles in all, and a first
  beat that falls due after the run before it has ended can then come up
  to 5 cycles late. A last beat that the ingress holds in its skid moves
  this on by the cycles it is held. When the next command is not yet due
  at the end of a run, ``dr_valid`` can fall, and that command starts a
  new run.

Example: the NVMe side lowers ``dr_ready`` for one cycle. Beats 0 to 2 of
a sector transfer at edges 0 to 2, ``dr_ready`` is low before edge 3 so
beat 3 is held, and beats 3 to 15 transfer at edges 4 to 16. The sector is
sent at edge 16, and beat 0 of the next sector is offered in the cycle
after edge 16 and can transfer at edge 17.


Read query and answer
---------------------

The read port has no ready. A query is taken in any cycle while the core is
out of reset, and every query is answered exactly once, in query order,
exactly 5 cycles later.

Example: a query sampled at edge 0 is answered with ``rs_valid`` high in
the cycle after edge 4, so the host samples the answer at edge 5. A query
in every cycle gives an answer in every cycle.

Answer
~~~~~~

The query is compared with the index of open commands. An entry matches
when its current range (which shrinks from the front as sectors are sent)
overlaps the query's range. The newest matching command decides, where
newest means the greatest ring distance of its first slot from the send
pointer. Entries are taken in ring order, so this is also the latest
allocation.

===========================================  ===========  ================================================
Condition                                    ``rs_code``  ``rs_lba``, ``rs_count``
===========================================  ===========  ================================================
``rq_count`` outside 1 to 64                 0 miss       echo the query
winner changed after the compare             2 stall      echo the query
newest match committed, serve room >= 1      1 serve      overlap of the query and that command,
                                                          clipped to the room
newest match committed, serve room 0         2 stall      echo the query
newest match not committed                   2 stall      echo the query
no match, overflow block of the first or     2 stall      echo the query
last sector nonzero
no match, both overflow blocks zero          0 miss       echo the query
===========================================  ===========  ================================================

* The first row that applies gives the answer.
* The overflow blocks of a query are ``lba[11:6]`` of its first sector and
  of its last sector (``rq_lba + rq_count - 1``).
* Ranges are compared as if LBAs had a 49th bit, so no range wraps at
  2^48. Hosts do not issue commands or queries that pass LBA 2^48-1.
* A served overlap is clipped to its first ``room`` sectors (lowest LBAs)
  when it is longer than the room. The host issues reads for the rest of
  its range.
* The answer counts in ``CNT_QUERY`` and in one of ``CNT_SERVE``,
  ``CNT_STALL`` or ``CNT_MISS``.

Serve room
~~~~~~~~~~

At most 24 sectors are queued or active for serve. A served sector counts
from the cycle in which its answer is on the port (``rs_valid`` high) up to
the cycle before the one in which its ``rs_data_last`` is on the port. For
an answer on the port in cycle t, the room is 24 minus the sectors that
count in cycle t-1. ``STATUS[23:16]`` shows the same count. The room can
be computed exactly from the ports::

  room(t) = 24 - (sectors of serve answers on the port before cycle t)
  + (rs_data_last beats on the port before cycle t)

Serve data
~~~~~~~~~~

* Served sectors stream on ``rs_data_*`` in answer order, and the sectors
  of one serve in LBA order, 16 beats each, beat 0 first. There can be
  idle cycles between beats.
* The first beat of a serve is on the port at the earliest in the cycle
  after its answer.
* ``rs_id``, ``rs_code``, ``rs_lba`` and ``rs_count`` keep the last answer
  while ``rs_valid`` is low. ``rs_data`` and ``rs_data_id`` are not held
  between beats.
* ``rs_data_id`` is the ``rq_id`` of the serve. ``rs_data_last`` marks beat
  15 and carries ``rs_data_error``.
* While ``dr_ready`` is held high and the ring holds no discarded command,
  every served sector ends (``rs_data_last``) within 850 cycles of its
  answer. Discarded slots are skipped, so the drain can read one bank in
  up to 16 of every 19 cycles, and a serve from that bank then takes
  longer. With any pattern of
  ``dr_ready`` the serve stream still gets every bank read cycle that the
  drain leaves, so serves always complete.
* A served sector counts in ``CNT_SERVED`` with its last beat, and, with
  ``rs_data_error``, in ``CNT_SERVE_ERR`` and ``ERROR.serve_crc``.

Example: a query sampled at edge 0 is served 2 sectors. ``rs_valid`` is
high in the cycle after edge 4. The first data beat is on the port at the
earliest in the cycle after edge 5, and ``rs_data_last`` comes twice, each
time after 16 beats.

Visibility of writes
~~~~~~~~~~~~~~~~~~~~

A query sees the index as it stands in its compare cycle, the cycle after
the edge at which the query is sampled. The index follows the ports with
the delays below. Between the two bounds of a row the testbench must accept
either answer.

=========================================  ===================  ==============================
Event at the ports                         Not seen by queries  Seen by queries sampled at
                                           sampled at
=========================================  ===================  ==============================
first beat of a command transfers at a     edge a+1 or earlier  edge a+2 or later
last beat of a command transfers at z      edge z+5 or earlier  committed from edge z+24 on
framing error seen on the beat at x        (entry valid)        entry cleared from edge x+24 on
a sector is sent at edge d                 edge d-1 or earlier  edge d or later (exact)
=========================================  ===================  ==============================

The first three rows assume that the beat leaves the skid at the edge
after it transfers (section Ingress). A beat that waits in the skid for k
edges moves the bounds of its row k edges later. A command commits about
6 to 9 edges after its last beat, and z+24 leaves margin for a command
that waits for the one before it. The index takes a commit at the edge at
which its commit record is written, L_d = 19 edges, or up to 24 in the
case of section Drain, Throughput, before the first drain beat can
transfer from an idle drain.

The sent sector is exact because the index is updated at the edge at which
beat 15 transfers on ``dr_*``. Queries sampled at edges d-3 to d-1 whose
winner is that command get stall, following the stage table below. A query
sampled at edge d-4 can still be served the sector sent at edge d. Its
slot is held from the answer cycle, so the data is read correctly.


Register port
-------------

The register port is a four-phase level handshake on ``clk_reg``.

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds all four until it sees ``reg_ack``.
#. ``reg_ack`` rises. After a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. ``reg_ack`` falls. The host may then raise ``reg_req`` for the next
   access.

Example: ``reg_req`` is sampled high at edge 0. ``reg_ack`` is loaded high
at edge 4 or 5, and the host sees it at the next edge and lowers
``reg_req``. If ``reg_req`` is sampled low at edge m, ``reg_ack`` is loaded
low at edge m and seen low at edge m+1. A new request raised at once waits
a few edges until the core's own acknowledge has fallen.

* While both resets are inactive, ``reg_ack`` rises within 10 ``clk_reg``
  edges of ``reg_req`` being sampled high, ``MEM_READ`` included, and falls
  within 2 edges of ``reg_req`` being sampled low.
* A write takes effect in the core before ``reg_ack`` rises, and
  ``reg_rdata`` is 0 while its ``reg_ack`` is high. A read returns the
  register as it is in the core cycle of the access.
* ``reg_irq`` is high when ``ERROR & IRQ_ENABLE`` is nonzero in the core.
  It follows that value within 4 ``clk_reg`` edges.


Registers
---------

``reg_addr`` is a register number. Registers are 32 bits wide. Unlisted
numbers and unlisted bits read 0, and writes to them are ignored.

=========  ==================  ============  ==========  =========================================================
Number     Name                Access        Reset       Fields
=========  ==================  ============  ==========  =========================================================
0x00       ``ID``              RO            0x4A4E4C01  [31:8] 0x4A4E4C, [7:0] layout revision
0x01       ``CONTROL``         RW            0x00000003  [0] ingress_enable, [1] drain_enable
0x02       ``STATUS``          RO            0           [7:0] ring slots in use (0 to 128),
                                                         [15:8] valid index entries,
                                                         [23:16] serve sectors queued or active,
                                                         [24] overflow filter nonzero
0x03       ``ERROR``           RW1C          0           [0] framing, [1] count, [2] drain_crc, [3] serve_crc
0x04       ``IRQ_ENABLE``      RW            0x0000000F  [3:0] enable of the ``ERROR`` bit of the same number
0x05       ``COUNTER_CLEAR``   WO, reads 0               bit i clears the counter at number 0x08+i (i = 0 to 9)
0x06       ``ERROR_INJECT``    RW            0           [0] corrupt the stored CRC of the next sector record
0x08       ``CNT_COMMIT``      RO            0           good commands committed; discard records are not counted
0x09       ``CNT_DISCARD``     RO            0           commands discarded (framing or count error)
0x0A       ``CNT_DRAIN``       RO            0           sectors drained
0x0B       ``CNT_DRAIN_ERR``   RO            0           drained sectors with ``dr_error``
0x0C       ``CNT_QUERY``       RO            0           queries taken
0x0D       ``CNT_SERVE``       RO            0           answers serve
0x0E       ``CNT_STALL``       RO            0           answers stall
0x0F       ``CNT_MISS``        RO            0           answers miss
0x10       ``CNT_SERVED``      RO            0           sectors served
0x11       ``CNT_SERVE_ERR``   RO            0           served sectors with ``rs_data_error``
0x20       ``MEM_ADDR``        RW            0           [7:0] word, [8] memory (0 header SRAM, 1 commit log)
0x21       ``MEM_READ``        WO, reads 0               a write reads word ``MEM_ADDR`` into ``MEM_DATA0`` to 3
0x24-0x27  ``MEM_DATA0..3``    RO            0           bits [31:0], [63:32], [95:64], [127:96] of the word read
=========  ==================  ============  ==========  =========================================================

* ``ID[7:0]`` holds the layout revision of the block, 0x01 at the base
  layout. A metal-only revision sets the next value by moving the tie
  connections of the bits that change. ``ID[31:8]`` never changes.
* The base layouts of release 1.1 and release 2.0 both read 0x4A4E4C01:
  their registers and behaviour are equal, and 2.0 adds the 1 GHz grade on
  a new layout. Software cannot tell the two bases apart and needs not. The
  masks tell them apart: each release record gives the digests of its
  DEF and GDS, and a metal-only revision states the base it starts from,
  whose digests its ECO stage checks before it changes anything.
* The counters are 32 bits wide and wrap.
* ``STATUS`` is a snapshot at the core cycle of the read.
* ``ERROR_INJECT`` inverts bit 0 of the stored CRC of exactly one sector
  record, the first written after the register write takes effect, and
  then clears itself. That sector comes out with ``dr_error`` and, if
  served, with ``rs_data_error``. If the sector belongs to a command that
  is later discarded, the error is never seen.
* ``MEM_READ`` acknowledges after ``MEM_DATA0`` to 3 hold the new word. For
  the commit log, ``MEM_DATA2`` and ``MEM_DATA3`` read 0.
* The core reset clears every register, counter and flag. The register
  reset alone changes none of them.


Memory formats
--------------

Header SRAM
~~~~~~~~~~~

Word w (0 to 127) is the command header of the command whose first slot is
w. Word 128+s is the sector record of slot s. Unlisted bits are 0.

============  =================================  ============  ================================
Header bits   Command header                      Record bits   Sector record
============  =================================  ============  ================================
[15:0]        tag                                [31:0]        stored CRC-32C of the sector
[63:16]       start LBA                          [79:32]       sector LBA
[70:64]       count                              [95:80]       tag
[78:71]       first-slot ring pointer (8 bits)   [103:96]      sequence
[86:79]       sequence
[91:87]       index entry
============  =================================  ============  ================================

The header is written at the command's first beat, and the sector record
once the sector's CRC is reported by its bank. The CRC is CRC-32C
(polynomial 0x82F63B78 reflected, initial value and final XOR 0xFFFFFFFF)
over the 512 bytes in byte order. The check value for the ASCII string
"123456789" is 0xE3069283.

Commit log
~~~~~~~~~~

The commit log (256x64) is appended in ring order. Record r is at word
r mod 256, counting records from reset. A discarded command with a framing
error gets a record with the discard bit. A command with a count error
gets none.

=======  ==========================================
Bits     Field
=======  ==========================================
[7:0]    sequence
[15:8]   first-slot ring pointer
[22:16]  slots taken (the count, unless discarded)
[27:23]  index entry
[28]     discard
[44:29]  tag
=======  ==========================================

The sequence number is 8 bits wide and goes up by 1 for every command with
a count in range, discarded ones included. It is 0 for the first command
after reset. Command n since the core reset, counting the commands with a
count in range from 0, takes index entry n mod ``INDEX_ENTRIES``.


Resets
------

Each reset input passes a two-flop reset synchronizer in its own clock.
The banks get a registered copy of the synchronized core reset, one cycle
later than the top.

=============  ===================================================  ==========================================
Reset          Minimum low time                                     Clears
=============  ===================================================  ==========================================
``rst_n``      48 ``clk`` cycles and 4 ``clk_reg`` cycles (40 ns)   everything in the core: ring, index, serve
                                                                    queue, drain, registers, counters, errors
``rst_reg_n``  4 ``clk_reg`` cycles                                 the register front end only
=============  ===================================================  ==========================================

Either reset can be asserted alone at any time, or both together. The
specification derives the lengths (section Resets).

Core reset timing, with F the first ``clk`` edge at which ``rst_n`` is
sampled low and R the first at which it is sampled high again:

* From the cycle after edge F+2, ``in_tready``, ``dr_valid``,
  ``rs_valid`` and ``rs_data_valid`` are low and queries are ignored.
  Beats and queries taken at edges up to F+2 are lost with the rest of the
  core state, and so are sectors that did not finish on ``dr_*`` or
  ``rs_data_*``.
* A query sampled at edge F-3 or earlier is answered, and those sampled
  from F-2 to R+1 are not. Queries sampled at edge R+2 or later are
  answered, from an empty index (miss).
* ``in_tready`` rises in the cycle after edge R+2, so the
  first beat can transfer at edge R+3 and is stored normally.
* ``reg_ack`` is low within 2 ``clk`` cycles and 3 ``clk_reg`` cycles
  after ``rst_n`` falls, and stays low until the front end has seen the
  core leave reset. The testbench allows 5 ``clk_reg`` edges for this. An
  access acknowledged inside that window was performed in the core before
  the reset, and the reset clears its effect.

Register reset timing, with G the first ``clk_reg`` edge at which
``rst_reg_n`` is sampled low and H the first at which it is sampled high:
``reg_ack`` and ``reg_irq`` are low from the cycle after edge G+2.
``reg_irq`` follows ``ERROR & IRQ_ENABLE`` again from the cycle after edge
H+2, and ``reg_ack`` rises with the next access. Counted from the fall of
``rst_reg_n``, ``reg_ack`` is low by the third ``clk_reg`` edge after it,
or by the fourth when the fall comes close to an edge. The core and its
traffic are not affected.

The host lowers ``reg_req`` while ``rst_reg_n`` is low. A ``reg_req`` that
is still high at edge H+2 or later is taken as a new access. After either
reset the front end takes a new request only once the core's own
acknowledge has fallen, which can add a few edges to the first access.

Access cut by a reset
~~~~~~~~~~~~~~~~~~~~~

The phases are those of the register port section. Phase 1 is split at
the point where the core completes the access. For ``rst_n`` alone:

==================================  ==============================================================
Phase when ``rst_n`` falls          Outcome
==================================  ==============================================================
1, not yet done in the core         the front end holds the request through the reset, and the
                                    core performs it once after it leaves reset
1, done, ``reg_ack`` not yet high   acknowledged with the data from before the reset, if the
                                    front end saw the core's acknowledge before it saw the reset
                                    (``reg_ack`` then rises inside the window of the previous
                                    section); otherwise performed once more after the reset and
                                    then acknowledged
2, ``reg_ack`` high                 complete; ``reg_ack`` falls early, the host lowers ``reg_req``
                                    and the access is not repeated
3, ``reg_req`` low, ``reg_ack``     complete; ``reg_ack`` falls
high
4, both low                         no access; a new request waits, without ``reg_ack``, until the
                                    core leaves reset, and is then performed once
==================================  ==============================================================

A core reset clears whatever a completed access did in the core, so a
write performed again after the reset is in effect once. A testbench
tells the two outcomes of the second row apart by the time at which
``reg_ack`` rises.

For ``rst_reg_n`` alone, and for both resets together:

==================================  ==============================================================
Phase when ``rst_reg_n`` falls      Outcome
==================================  ==============================================================
1                                   dropped and not acknowledged, unless ``reg_ack`` is loaded high
                                    at edge G or G+1, before the reset reaches the front end; the
                                    access is then complete, with its read data, and ``reg_ack``
                                    falls after edge G+2. Under ``rst_reg_n`` alone the core
                                    finishes an access it has started, so a dropped write may or
                                    may not have been done; with both resets it has no effect
                                    after them
2                                   complete; ``reg_ack`` falls once the reset reaches the front
                                    end
3                                   complete; ``reg_ack`` falls once the reset reaches the front
                                    end
4                                   no access
==================================  ==============================================================

Resets that overlap without starting together act as both together,
except that a write cut in phase 1 may or may not be in effect afterwards.
An access is acknowledged at most once.

The host repeats a dropped access. A write cut in phase 1 and repeated can
take effect twice. That is harmless for every register except
``ERROR_INJECT``, which can then corrupt two sectors.


Where requests meet
-------------------

Query pipeline against index updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The query pipeline has five registered stages. A query sampled at edge 0
moves as follows.

=====  ===========  ==================  =======================================================
Edge   Stage        Works in the cycle  Work
                    before this edge
=====  ===========  ==================  =======================================================
0      query        (port)              ``rq_*`` sampled
1      compare      after edge 0        overlap and valid bit of every entry, count range;
                                        overflow counters of the query's blocks read
2      select       after edge 1        newest match and its fields
3      overlap      after edge 2        overlap range, first served slot, change check
4      answer       after edge 3        serve room, clip; ``rs_*`` loaded, serve queued
                                        and held
=====  ===========  ==================  =======================================================

Index updates come from allocation (first beat of a command), commit,
shrink (a sector other than the command's last is sent) and done (the last
sector is sent, or the command is discarded). Each takes effect at one
edge, and an update of any kind can meet the query in any stage. The
*winner* is the newest match found by the compare. An update *touches* the
winner if it is an allocation into the winner's entry, or a commit, shrink
or done of the command in that entry with the winner's sequence number.

====================  =======================================================================================
Update takes effect   Answer of the query sampled at edge 0
at edge
====================  =======================================================================================
0 or earlier          the compare sees it: a new command can win (stall), a commit gives serve, a shrink
                      removes the sent sector from the range, a done removes the entry, an eviction moves the
                      old command into the overflow filter
1 (compare)           a touch of the winner gives stall; other updates do not change the answer
2 (select)            a touch of the winner gives stall; other updates do not change the answer
3 (overlap)           a touch of the winner gives stall; other updates do not change the answer
4 or later            no effect on the answer; a served sector is read correctly because its slot is held
                      from the cycle after edge 4 (the ``rs_valid`` cycle) until its last beat is read
====================  =======================================================================================

* An update that comes after the compare never turns a stall into a
  serve or miss, and never changes a miss.
* The overflow counters are read in the compare cycle, together with the
  entries, so a command that loses its entry is in exactly one of the two
  for every query.
* A commit, shrink or done whose sequence number differs from the entry's
  belongs to a command that lost its entry and leaves the entry alone. A
  done of such a command decrements the overflow counters of its original
  range.
* At one edge the allocation is applied first, then the commit, shrink and
  done, each matched against the new occupant by sequence number.
* An allocation and a done of the entry's own command at the same edge
  leave the new command in the entry and the overflow counters unchanged.
* An allocation and the discard of that same new command at one edge
  leave the entry cleared.

Other meeting points
~~~~~~~~~~~~~~~~~~~~

=============================================  ========================================================================
Requests                                       Outcome
=============================================  ========================================================================
serve read and drain read on one bank          the drain wins every cycle it can read; the serve waits; data and CRC
                                               of both are unaffected, and the serve only gets later
write and read on one way of a bank            never meet: writes use way ``parity``, reads way ``!parity``
write and read of one bank slot                never meet: a slot is read only after its CRC report and is written
                                               again only after it is freed, which waits for every serve of it
``COUNTER_CLEAR`` and an increment in one      the counter is 1
core cycle
``ERROR`` write (RW1C) and a new error of      the bit stays set
the same bit in one core cycle
``ERROR_INJECT`` write and its self-clear in   the written value wins: a 1 stays set and applies to the next record
one core cycle
``MEM_READ`` and the header writer, drain or   order free; the data is the word as the SRAM holds it in the cycle of
serve on one SRAM                              the read
register write of ``CONTROL`` and traffic      ingress stops at the next beat, the drain at the next sector boundary
=============================================  ========================================================================


Pins of ``journal_bank``
------------------------

Every output comes from a flop and every input is registered on entry in
the bank. The banks share ``clk`` and the core reset, so the way parity is
the same in all four. The three input valid flops (``wr_valid``,
``rd_valid``, ``rd_credit``) are cleared by the ``rst_n`` pin itself. The
rest of the bank takes a copy of ``rst_n`` delayed by one cycle.

====================  ===  =======  ===========================================================
Pin                   Dir  Width    Meaning
====================  ===  =======  ===========================================================
``clk``               in   1        core clock
``rst_n``             in   1        registered copy of the synchronized core reset
``scan_en``           in   1        scan enable
``scan_in``           in   [7:0]    scan chain inputs, from top ``scan_in[8i+7:8i]``
``scan_out``          out  [7:0]    scan chain outputs, tied to 0 in the RTL
``wr_valid``          in   1        write beat valid, at most one a cycle, no ready
``wr_slot``           in   [4:0]    bank-local slot k = s[6:2]
``wr_beat``           in   [3:0]    beat number 0 to 15
``wr_data``           in   [255:0]  beat data
``cr_valid``          out  1        one pulse per completed sector
``cr_slot``           out  [4:0]    its bank-local slot
``cr_crc``            out  [31:0]   its CRC-32C
``rd_valid``          in   1        sector read request, at most one a cycle
``rd_stream``         in   1        0 drain, 1 serve
``rd_slot``           in   [4:0]    bank-local slot to read
``rd_ready``          out  [1:0]    per stream, a request in this cycle is taken
``rd_credit``         in   1        each high cycle adds one beat of drain credit
``rt_valid``          out  1        return beat valid, at most one a cycle
``rt_stream``         out  1        stream of the beat
``rt_last``           out  1        beat 15 of the sector
``rt_data``           out  [255:0]  beat data
``rt_crc``            out  [31:0]   CRC-32C of the 16 beats read, valid with ``rt_last``
====================  ===  =======  ===========================================================

Global slot s lives in bank s[1:0] at bank-local slot s[6:2]. Beat b of
local slot k is stored in way b[0] at address {k, b[3:1]}. SRAMs 0 and 1
form way 0 (low and high 128 bits), SRAMs 2 and 3 way 1.

* Write beats of a slot come in order 0 to 15 and are always taken. A new
  beat 0 of a slot restarts it, so a partial sector of a discarded command
  is abandoned. A beat 0 that arrives while a beat of an unfinished sector
  waits in the write skid drops that waiting beat. ``cr_valid`` pulses
  after beat 15 is in the SRAM.
* A cycle-parity flop, cleared by ``rst_n`` and toggled every cycle,
  selects the write way (parity) and the read way (the other). A write
  waits at most one cycle for its way.
* The top sends ``rd_valid`` for a stream only while ``rd_ready`` of that
  stream is high. Because ``rd_ready`` comes from a flop and requests are
  registered on entry, a stream holds one active and up to two waiting
  requests, and ``rd_ready`` is high only while no request waits behind
  the active one, so a request on its way always finds an entry. A slot
  is read only from the second cycle after its ``cr_valid`` was seen by
  the top.
* The drain stream reads a beat only against credit. It takes the read
  slot in every cycle in which it has a pending beat, credit and the right
  parity. The serve stream takes the remaining cycles. A stream held for
  one cycle resumes two cycles later, because beat b must use way b[0].
* Return beats come in order within a stream, tagged with their stream.
  ``rt_last`` comes with beat 15 and carries ``rt_crc``.
* The latencies are fixed:

  ==============================================  ===============================
  From                                            To
  ==============================================  ===============================
  write beat on the ``wr_*`` pins in cycle t      ``cr_valid`` in cycle t+3, or
                                                  t+4 if the beat waited for its
                                                  way
  ``rd_credit`` high in cycle t                   that beat on ``rt_*`` in cycle
                                                  t+5, or t+6 when it is in the
                                                  other way
  ``rd_valid`` in cycle t                         first beat on ``rt_*`` in cycle
                                                  t+6 at the earliest
  ==============================================  ===============================
