Prawn-GEMV interface
====================

This document gives what is seen at the ports and registers of the tile and of its
two partitions. You can verify the design from it alone. The rates, pipelines and
floorplan behind it are in the specification (the Prawn-GEMV specification).

Conventions
-----------

Every core port is synchronous to the rising edge of ``clk``. The register port is
synchronous to the rising edge of ``reg_clk``. A "cycle" is a ``clk`` cycle unless
it is named otherwise. Signals are active high except the resets. All numbers are
two's complement: weights and activations are INT8, and partial sums are INT32 that
wrap on overflow.

Top ports
---------

The budgets are the external input and output delays of the functional mode.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - budget
     - description
   * - ``clk``
     - in
     - 1
     - north
     - 
     - 
     - core clock, 1.125 GHz (0.8889 ns)
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - 
     - core reset, asserted low
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ``clk``
     - 320 ps
     - a flit arrives from the upstream rank
   * - ``ring_in_hdr``
     - in
     - 20
     - north
     - ``clk``
     - 320 ps
     - header of the arriving flit
   * - ``ring_in_data``
     - in
     - 128
     - north
     - ``clk``
     - 320 ps
     - four INT32 lanes, lane 0 in bits 31:0
   * - ``ring_in_credit``
     - out
     - 1
     - north
     - ``clk``
     - 320 ps
     - one pulse for each receive-buffer entry freed
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ``clk``
     - 320 ps
     - a flit leaves for the downstream rank
   * - ``ring_out_hdr``
     - out
     - 20
     - north
     - ``clk``
     - 320 ps
     - header of the leaving flit
   * - ``ring_out_data``
     - out
     - 128
     - north
     - ``clk``
     - 320 ps
     - four INT32 lanes
   * - ``ring_out_credit``
     - in
     - 1
     - north
     - ``clk``
     - 320 ps
     - one pulse for each entry freed downstream
   * - ``wfill_valid``
     - in
     - 1
     - north
     - ``clk``
     - 400 ps
     - a weight-fill beat is offered
   * - ``wfill_data``
     - in
     - 256
     - north
     - ``clk``
     - 400 ps
     - bits 127:0 for the even SRAM, 255:128 for the odd SRAM
   * - ``wfill_ready``
     - out
     - 1
     - north
     - ``clk``
     - 400 ps
     - the tile takes a beat in this cycle if one is offered
   * - ``act_valid``
     - in
     - 1
     - north
     - ``clk``
     - 360 ps
     - an activation beat is offered
   * - ``act_data``
     - in
     - 64
     - north
     - ``clk``
     - 360 ps
     - eight INT8 activations, the lowest-numbered in bits 7:0
   * - ``act_ready``
     - out
     - 1
     - north
     - ``clk``
     - 360 ps
     - the tile takes a beat in this cycle if one is offered
   * - ``res_valid``
     - out
     - 1
     - north
     - ``clk``
     - 400 ps
     - a result flit is sent
   * - ``res_data``
     - out
     - 128
     - north
     - ``clk``
     - 400 ps
     - four INT32 lanes of the rank's reduced chunk
   * - ``res_ready``
     - in
     - 1
     - north
     - ``clk``
     - 400 ps
     - the NoC router can take a result flit two cycles later
   * - ``reg_clk``
     - in
     - 1
     - west
     - 
     - 
     - register clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - west
     - async
     - 
     - register-domain reset, asserted low
   * - ``reg_req``
     - in
     - 1
     - west
     - ``reg_clk``
     - 2.0 ns
     - request, held until ``reg_ack`` rises
   * - ``reg_we``
     - in
     - 1
     - west
     - ``reg_clk``
     - 2.0 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - west
     - ``reg_clk``
     - 2.0 ns
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - west
     - ``reg_clk``
     - 2.0 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - west
     - ``reg_clk``
     - 2.0 ns
     - acknowledge, held until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - west
     - ``reg_clk``
     - 2.0 ns
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - west
     - 
     - 
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - west
     - 
     - 
     - test mode: reset synchronizers are bypassed
   * - ``scan_in``
     - in
     - 24
     - west
     - 
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - west
     - 
     - 
     - scan chain outputs

Scan chains 0 to 15 run through the slices (four each, slice 0 first), 16 to 19
through the ring engine, 20 to 22 through the top's ``clk`` registers, and 23 through
its ``reg_clk`` registers. Each chain stays within one clock domain. ``scan_en`` and
``test_mode`` are held low in functional operation.

Ring links
----------

A flit is 128 bits of data and a 20-bit header. It transfers in every cycle in which
its valid is high. There is no ready: the sender holds one credit for each free
entry of the receiver's buffer, and sends only with a credit. The receiver pulses
its credit line for one cycle each time an entry frees. The tile's receive buffer
has 8 entries. To keep one flit per cycle, the link controller must send a flit
within 6 cycles of the credit pulse that allows it.

.. list-table:: Flit header
   :header-rows: 1

   * - bits
     - field
     - value
   * - 6:0
     - flit index
     - word of the chunk, 0 to 127
   * - 9:7
     - chunk
     - chunk number, 0 to 7
   * - 12:10
     - hop
     - number of ranks whose partials the flit already holds, minus one
   * - 15:13
     - operation tag
     - tag of the operation
   * - 19:16
     - reserved, or lane parity
     - ignored on ``ring_in_hdr`` in the frozen design, and the even parity of lanes
       0 to 3 in the ECO design (section Lane parity); driven 0 on ``ring_out_hdr``
       in both

Rank ``r`` of a ring of 8 produces its local chunks in the order ``r-1``, ``r-2``
and so on down to ``r`` (modulo 8). Its local chunk ``k`` (0 to 7 within an
operation) is chunk number ``(r - 1 - k) mod 8``. Chunk ``k = 0`` is sent downstream
unchanged with hop 0. For ``k`` from 1 to 6 the tile adds the upstream flit of hop
``k - 1`` lane by lane to its local word and sends the sum with hop ``k``. For
``k = 7`` the sum is the fully reduced chunk ``r`` and leaves on the result port.
Within a chunk, flits leave in index order, and the chunks of the tile leave in the
order in which they were produced. A flit leaves in every cycle in which its word is
finished and a credit is there, the first flit of a chunk included, which leaves in
the cycle after the last flit of the chunk before it. This holds whatever the delay of
the links, so a ring of eight keeps one flit per cycle on every link at 16-word
passes also when each link passes through link controllers and a channel between
chips.

The tile expects upstream flits in exactly that order: for each operation, hops 0 to
6, and within a hop indices 0 to 127. After hop 6, index 127 of tag ``t`` the tile
expects hop 0, index 0 of tag ``t + 1``, modulo 8. A flit whose header is the next expected one
waits at the head of the receive buffer until the tile's matching local chunk is
complete, and its credit is returned when it leaves the buffer. A flit with any
other header (index, chunk, hop or tag) is dropped, counted in ``RING_DROPS``, sets
``RING_STATUS.drop``, and its credit is returned. The expected header then stays
the same.

Ring sums leave at once when the output can take them. Otherwise they are written
back into their chunk-bank word and sent later. A flit is therefore never held
because the downstream rank has no credit for it.

Header and data have a defined value only in cycles in which valid is high, and the
receiver must ignore them in other cycles. Between flits the tile's ``ring_out_hdr``
and ``ring_out_data`` can change, for example to a ring sum that is written back or
to a word of the reduced chunk that is read from its bank. After a reset they have
no defined value until the first flit.

Weight fill and activation
--------------------------

A beat transfers on a rising edge at which both valid and ready are high. Ready is
low while the core domain is in reset, and stays low after a core reset until the
host arms the stream by writing ``CTRL.wfill_arm`` or ``CTRL.act_arm``. Once armed,
a stream stays armed until the next core reset, and its next beat is always the
first beat of a weight set or of a token batch.

Weight sets arrive in operation order. A weight set is ``4 x PASS_WORDS`` beats:
words 0 to ``PASS_WORDS - 1`` of slice 0, then of slices 1, 2 and 3. Beat bits
``8c + 7 : 8c`` of each half hold column ``c`` of the slice. The even half holds
the weights for activation ``2w`` and the odd half those for activation ``2w + 1``,
where ``w`` is the word.

Activations arrive as token batches, one batch for each operation: ``BATCH`` tokens
in order, each of ``PASS_WORDS / 4`` beats holding activations 0 to
``2 x PASS_WORDS - 1`` of the token.

With no operation running, the tile takes two weight sets, one for each weight pair,
and two token batches, or one at ``BATCH`` 8, before it holds ready low.

Result port
-----------

``res_ready`` has a ready latency of two cycles: ``res_valid`` can be high in cycle
``n`` only if ``res_ready`` was high in cycle ``n - 2``, and the NoC router must take
every flit sent with ``res_valid`` high. The flits of the reduced chunk leave in
index order, 128 of them for each operation.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them
until ``reg_ack`` is high. The tile raises ``reg_ack`` with ``reg_rdata`` (zero
after a write) and holds both until ``reg_req`` falls. The tile then lowers
``reg_ack``, and the host can raise the next request once ``reg_ack`` is low. An
access takes about 8 ``reg_clk`` cycles.

Every register-port input is registered at the port. The request crosses to
``clk`` one ``reg_clk`` cycle after the address and data were captured, so that they
are stable for a full ``reg_clk`` period before any ``clk`` register can act on
them. The read data and acknowledge return in the same way.

Accesses never overlap, so no two register requests meet. A register write and a
core event that change the same bit in one cycle have the outcome given in the
register tables.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - what happens
   * - ``rst_n`` low
     - The core domain enters reset within 4 cycles. From then on no core port
       accepts a transfer: ``wfill_ready``, ``act_ready``, ``ring_in_credit``,
       ``ring_out_valid`` and ``res_valid`` are low. ``reg_ack`` rises only for an
       access that the core side finished before it entered reset (up to about two
       ``reg_clk`` cycles later), and then returns that access's read data. The ring
       operation is aborted and flits in flight are lost. ``rst_n`` can be a pulse of
       any width, even one that spans no ``clk`` edge.
   * - ``rst_n`` released
     - Cycles are counted from the ``clk`` cycle in which ``rst_n`` rises, which is
       cycle 0. The core leaves reset in cycle 4. It counts ``ring_out_credit``
       pulses from then on, and returns its 8 initial ring-in credits as one pulse a
       cycle in cycles 16 to 23. A credit for a flit that is dropped in that window takes its own
       pulse in the stream and moves the remaining initial pulses one cycle later, so
       no credit is merged with another. The link controller, reset by the same
       ``rst_n``, must count credits from cycle 8 at the latest, return its initial
       credits no earlier than cycle 16, and never merge two credits into one
       pulse. Both
       streams stay unready until armed. Every register holds its reset value.
   * - ``reg_rst_n`` low
     - Hold ``reg_rst_n`` low over at least two rising edges of ``reg_clk``. The
       register side enters reset at the second of them, and until then can still
       raise or hold ``reg_ack`` for the access in progress. In reset it drops a
       half-done access and holds ``reg_ack`` low. The core side finishes an access
       that it has started, exactly once, and no other core state changes.
   * - ``reg_rst_n`` released
     - The register side accepts a request once the core side has finished any
       access that was in progress. A request raised in the first ``reg_clk`` cycle
       after the release is served, and a request still held high through the reset
       is taken as a new request.
   * - both
     - The two resets can be asserted and released in any order.

A request that is pending at the register port while the core domain is in reset is
served after the core leaves reset. A write that was performed just before a core
reset and is still pending is then performed a second time, on the reset state.

Register map
------------

Addresses are byte addresses of 32-bit registers. Addresses outside both ranges,
and unused addresses inside them, read 0 and ignore writes. Fields not listed read 0.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50474D56
     - identity
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``run``: start and continue operations; bit 1 ``wfill_arm`` and bit 2
       ``act_arm``: write 1 to arm a stream, read 1 while armed; writing 0 to an arm
       bit, or 1 to the arm bit of a stream that is already armed, has no effect, and
       the stream keeps its beat count
   * - 0x0008
     - ``PASS_WORDS``
     - RW
     - 256
     - bits 8:0, words of a pass: a multiple of 16 from 16 to 256, others taken as
       the nearest legal value below (16 at least)
   * - 0x000C
     - ``BATCH``
     - RW
     - 4
     - bits 3:0, tokens per weight set: 1, 2, 4 or 8 at every ``PASS_WORDS``;
       others taken as 4. A batch fits one activation SRAM at 1 to 4 and takes both
       at 8
   * - 0x0010
     - ``OPS``
     - RW
     - 0
     - bits 15:0, operations still to run; decremented as each starts
   * - 0x0014
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``busy``: 1 from the start of an operation until its last command is
       issued, also while ``CTRL.run`` holds the command stream; bit 1
       ``wfill_armed``; bit 2 ``act_armed``; bits 31:16 operations finished since
       reset
   * - 0x0018
     - ``COLUMNS``
     - RO
     - ``MAC_COLUMNS``
     - bits 4:0, MAC columns per slice

An operation starts when ``CTRL.run`` is 1, ``OPS`` is not 0, its first weight set
and its token batch have arrived, and a chunk bank is free. Writing ``OPS`` in the
cycle that an operation starts stores the written value, and the start does not
decrement it. Clearing ``CTRL.run`` stops the command stream at the next weight-set
boundary and blocks further starts. ``STATUS.busy`` and the count of finished
operations follow the command stream, not the results leaving the ring.

``PASS_WORDS`` and ``BATCH`` read back the values that are in use after the rules
above. The fill and activation streams count beats with the current values, so the
host must change them only while no weight set or token batch is partly or fully
loaded, for example after a core reset and before arming the streams. At ``BATCH``
1, 2 or 4 the two activation SRAMs alternate between operations with no gap. At
``BATCH`` 8 the batch takes both SRAMs, so the next batch loads only after the
operation ends, which costs about ``2 x PASS_WORDS`` cycles between operations.

.. list-table:: Ring-engine registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x1000
     - ``RING_RANK``
     - RW
     - 0
     - bits 2:0, rank of this tile in its ring
   * - 0x1004
     - ``RING_TAG``
     - RW
     - 0
     - bits 2:0, tag of the next operation; incremented modulo 8 as each operation's
       first chunk is allocated. A write also sets the expected upstream header to
       hop 0, index 0 of the written tag. A write in the cycle that an operation's
       first chunk is allocated wins, so that chunk keeps the old tag and the register
       holds the written value
   * - 0x1008
     - ``RING_STATUS``
     - RW1C
     - 0
     - bit 0 ``drop``: a flit was dropped, sticky, write 1 to clear; bits 11:8
       receive-buffer entries in use; bits 19:16 ring-out credits held
   * - 0x100C
     - ``RING_DROPS``
     - RO
     - 0
     - bits 15:0, flits dropped since reset, saturating
   * - 0x1010
     - ``RING_CHUNKS``
     - RO
     - 0
     - bits 15:0, local chunks sent since reset, counted as each chunk's last word
       issues, wrapping
   * - 0x10F0
     - reserved
     - RO
     - 0
     - reads 0 in the frozen design; ``RING_PARITY`` in the ECO design, with lane
       bits 4:1 in the 1.25 GHz grade and the compact derivative (section Lane parity)
   * - 0x10F4
     - reserved
     - RO
     - 0
     - reads 0 in the frozen design; ``RING_PARITY_ERRORS`` in the ECO design

A drop and a write of 1 to ``RING_STATUS.drop`` in the same cycle leave the bit set.
A write to ``RING_TAG`` takes effect for the next chunk that is allocated, and the
tile does not check that it is idle. A write to ``RING_RANK`` changes the expected
upstream header at once, so flits that arrive before the write, or that belong to
chunks allocated before it, carry another chunk number and are dropped, and their
operation never finishes. Write ``RING_RANK`` on every rank of a ring before any of
them starts an operation, and only while no chunk is allocated.

Lane parity
-----------

In the ECO design the link controller sends even parity for each 32-bit lane of a
ring-in flit, and the ring engine checks it. Nothing else at the ports changes.

.. list-table:: Parity bits of a ring-in flit
   :header-rows: 1

   * - header bit
     - lane
     - data bits
   * - ``ring_in_hdr[16]``
     - 0
     - ``ring_in_data[31:0]``
   * - ``ring_in_hdr[17]``
     - 1
     - ``ring_in_data[63:32]``
   * - ``ring_in_hdr[18]``
     - 2
     - ``ring_in_data[95:64]``
   * - ``ring_in_hdr[19]``
     - 3
     - ``ring_in_data[127:96]``

A lane is in error when its 32 data bits and its parity bit hold an odd number of
ones. Every flit that the tile takes on the ring-in port is checked, whatever its
header and whether it is later added, forwarded or dropped. A flit in error is
handled like any other, so its data is summed and sent on. The tile sends no parity,
and ``ring_out_hdr[19:16]`` stays 0.

.. list-table:: Parity registers of the ECO design
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x10F0
     - ``RING_PARITY``
     - RW1C
     - 0
     - bit 0 ``error``: a flit with an error in any lane has arrived; write 1 to
       clear. Bits 4:1 ``lane_error[3:0]``, in the grade and the derivative only: bit 1 + i, a
       flit with an error in lane i has arrived; write 1 to clear
   * - 0x10F4
     - ``RING_PARITY_ERRORS``
     - RO, WC
     - 0
     - bits 15:0, flits with an error in at least one lane, saturating at 0xFFFF

WC means that any write clears the register, whatever its data. Other bits read 0,
and writes to them are ignored. A flit with errors in several lanes is counted once.
Once the count reaches 0xFFFF it stays there until a write to ``RING_PARITY_ERRORS``
or a core reset clears it, while ``RING_PARITY.error`` goes on being set.

At the ring engine's register bus (``rb_`` ports of ``u_ring``), a write takes effect
at the edge after the one at which the bus is sampled, as for the other ring-engine
registers. The error of a flit that the ring-in pins take at edge t takes effect at
edge t + 2, so it meets a write sampled at edge t + 1. At that meeting the error wins:
``RING_PARITY.error`` stays set, and ``RING_PARITY_ERRORS`` becomes 1, because the flit
is counted after the clear. A write sampled at edge t + 2 or later clears the flit's
error, and one sampled at edge t or earlier is followed by it. A read returns the
state after the edge at which the bus is sampled. Through the tile's register port
these edges cannot be aimed at one cycle, because the port crosses from ``reg_clk``.

A core reset clears both registers, and the tile takes no ring-in flit while the core
is in reset, so nothing is checked then. The first flit taken after the reset is
checked like any other. A register reset alone leaves both registers as they are,
and they go on recording errors. A read in the first cycle that the register port
accepts after either reset returns the current state, which is 0 in both registers
after a core reset if no flit in error has arrived since.

The 1.25 GHz grade and the compact derivative also record which lanes were in error,
in bits 4:1 of ``RING_PARITY``. A flit with errors in several lanes sets several bits, and you clear
each bit by writing 1 to it. Each lane bit follows the rules of
``RING_PARITY.error`` given above. It takes effect at the same edge as bit 0, an
error wins over a clear that it meets, a core reset clears it and a register reset
alone leaves it. Bit 0 and ``RING_PARITY_ERRORS`` behave as in the ECO design. In
the ECO design bits 4:1 read 0 and writes to them are ignored.

The table gives lane bit 1 + i after an edge, by the write, the reset and the error
in lane i that take effect at that edge. The other lane bits and bit 0 are decided
in the same way at the same edge. For example, a write of 0x1F to ``RING_PARITY``
that meets a flit with an error in lane 2 alone leaves the register at 0x09.

.. list-table:: Lane bit 1 + i of ``RING_PARITY`` in the grade and the derivative
   :header-rows: 1

   * - at the edge
     - no error in lane i
     - error in lane i
   * - no write
     - unchanged
     - set
   * - write to ``RING_PARITY`` with bit 1 + i at 1
     - cleared
     - set
   * - write to ``RING_PARITY`` with bit 1 + i at 0 (data 0, or 1s in other bits
       only)
     - unchanged
     - set
   * - write to any other register, ``RING_PARITY_ERRORS`` included
     - unchanged
     - set
   * - core reset
     - cleared
     - cleared
   * - register reset alone
     - unchanged
     - set

mac_slice ports
---------------

Every port is registered inside the partition. ``MAC_COLUMNS`` columns are built
(planned 16, legal 12 to 16).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, low active, registered at the port
   * - ``cmd_valid``
     - in
     - 1
     - a command: read one word of the compute pair and accumulate
   * - ``cmd_addr``
     - in
     - 8
     - word address
   * - ``cmd_act0``
     - in
     - 8
     - activation ``2w``
   * - ``cmd_act1``
     - in
     - 8
     - activation ``2w + 1``
   * - ``cmd_first``
     - in
     - 1
     - first word of a pass: the accumulators restart
   * - ``cmd_last``
     - in
     - 1
     - last word of a pass: the accumulators move to the output register
   * - ``cmd_pair``
     - in
     - 1
     - compute pair, 0 or 1
   * - ``wfill_valid``
     - in
     - 1
     - a fill beat for this slice
   * - ``wfill_pair``
     - in
     - 1
     - pair to fill
   * - ``wfill_addr``
     - in
     - 8
     - word address
   * - ``wfill_data``
     - in
     - 256
     - even word in 127:0, odd word in 255:128
   * - ``part_valid``
     - out
     - 1
     - a partial beat
   * - ``part_data``
     - out
     - 32
     - INT32 partial of one column
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

A command transfers in every cycle with ``cmd_valid`` high. The slice computes
``acc[c] = (first ? 0 : acc[c]) + w_even[c] x act0 + w_odd[c] x act1`` for each
column ``c``. After a command with ``cmd_last``, the 16 partials leave as 16
consecutive beats with ``part_valid`` high, column 0 first. Columns from
``MAC_COLUMNS`` to 15 send 0. The first beat leaves a fixed number of cycles after the
``cmd_last`` command is at the port, after a fixed latency that the specification
gives. Passes must be at least 16 commands long, so that the beats of one pass end
before the next pass ends.

A fill beat writes its even half to the even SRAM and its odd half to the odd SRAM
of ``wfill_pair``, at ``wfill_addr``. A fill beat and a command in the same cycle
are independent when they name different pairs. When they name the same pair, the
fill is written and the command's read returns undefined weights. The sequencer
never does this.

ring_engine ports
-----------------

Every port is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronous reset, as for ``mac_slice``
   * - ``part_valid``
     - in
     - 4
     - partial beat valid, bit ``l`` from slice ``l``
   * - ``part_data``
     - in
     - 128
     - lane ``l`` (bits ``32l + 31 : 32l``) from slice ``l``
   * - ``part_credit``
     - out
     - 1
     - one pulse each time a chunk bank frees
   * - ``ring_in_*``, ``ring_out_*``, ``res_*``
     - 
     - 
     - as the top ports of the same names
   * - ``rb_req``
     - in
     - 1
     - register-bus request, one cycle
   * - ``rb_we``
     - in
     - 1
     - 1 for a write
   * - ``rb_addr``
     - in
     - 12
     - byte offset in the ring-engine range
   * - ``rb_wdata``
     - in
     - 32
     - write data
   * - ``rb_ack``
     - out
     - 1
     - one-cycle acknowledge, 2 cycles after the request is at the port
   * - ``rb_rdata``
     - out
     - 32
     - read data, valid with ``rb_ack``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 
     - 1, 4, 4
     - as for ``mac_slice``

A partial beat is taken in every cycle in which any ``part_valid`` bit is high, and
lanes whose bit is low are written as 0. Beats fill the chunk banks in order: 128
beats make one local chunk, in the bank after the previous one. The sequencer holds
one credit for each free bank (4 after reset), spends one before the first pass of
each chunk, and gets one back with each ``part_credit`` pulse. A beat that arrives
with no bank allocated for it is a protocol error of the top and is dropped.
