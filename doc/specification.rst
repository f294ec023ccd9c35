Prawn-GEMV specification
========================

Prawn-GEMV is one tile of a 32-tile accelerator for LLM inference. It holds INT8
weights in SRAM, takes the INT8 activations of a small batch of tokens, and computes
INT32 partial dot products over its part of the input dimension (its K-shard).
The same tile on eight chips forms a tensor-parallel ring. A reduce-scatter over that
ring leaves every rank with one fully reduced chunk of the outputs, which leaves on
the result port. The tile is built in ASAP7 for a core clock of 1.125 GHz.

What you can see at the ports and registers is given in the Prawn-GEMV interface.
This document gives the design behind it.

.. table:: Hierarchy

   =========  ===============  =================================  =======  ===========  ============================
   level      module           instances                          planned  synthesized  macros inside
   =========  ===============  =================================  =======  ===========  ============================
   top        ``gemv_tile``    1                                  10,000   2,688        2 x ``fakeram_256x64``
   partition  ``mac_slice``    4 (``u_slice0`` to ``u_slice3``)   24,000   13,318       4 x ``fakeram_256x128``
   partition  ``ring_engine``  1 (``u_ring``)                     19,000   9,578        8 x ``fakeregfile_128x64``
   total                                                          125,000  65,538       26
   =========  ===============  =================================  =======  ===========  ============================

The planned cell counts were estimates. The synthesized counts come from the first
synthesis of each level at 888.9 ps with ``MAC_COLUMNS`` at 16, the largest legal
value, and they are the planned sizes from then on. Scan, the clock trees, hold
buffers and repair will add to them, and the top's count leaves out the repeaters of
its long buses, which only layout adds.

Dataflow
--------

The tile uses the weight-stationary dataflow of its two reference designs. Weights
are held in SRAM next to the multipliers, as in the compute-in-memory macro of DRAGON
(section II), and stay there while tokens stream past them (rDXE,
"Multi-Requests-Multi-Tokens processing", step 5).
One buffer broadcasts each token's activations to every compute unit (rDXE,
"Scalability of DXE"). Results travel around a ring of chips (rDXE,
"Multi-Requests-Multi-Tokens processing"). Note that the rDXE ring carries tokens from
layer to layer, while this ring carries partial sums of one layer, which every rank
adds to its own before it passes them on. Weights are INT8 as in both designs (DRAGON,
Table I, and rDXE, "Sub-billion-parameter Models at the Edge").

The work is counted in these units:

weight set
   The weights of one K-shard for 64 output columns, 16 in each slice.
pass
   One token streamed through one weight set, ``PASS_WORDS`` commands long (16 to
   256), covering ``2 x PASS_WORDS`` activations (32 to 512).
chunk
   512 INT32 partials, which are 128 flits of four lanes, or 8 passes.
operation
   64 passes, which are 8 chunks. At the end of an operation each rank holds one
   reduced chunk.

All four slices run in lockstep on one command stream from the top. Each cycle a
slice reads one 128-bit word from both SRAMs of its compute pair. The even SRAM holds
the weights for activation ``2w`` and the odd SRAM those for activation ``2w + 1``,
one INT8 for each column. The slice multiplies the two broadcast activations by these
32 weights and adds both products into each of its 16 INT32 accumulators.

At the end of a pass each slice copies its accumulators into an output register and
sends the 16 partials to the ring engine as 16 beats of 32 bits, while the next pass
accumulates. The ring engine writes one 128-bit bank word per beat, with lane ``l``
from slice ``l``. A bank word is therefore one ring flit. A pass always sends 16
beats, and columns from ``MAC_COLUMNS`` to 15 send zero. This keeps the map from
output to chunk word the same on every rank whatever ``MAC_COLUMNS`` is.
``BATCH`` must divide 8, because a chunk must hold whole weight sets for each rank to
load its weight sets in its own ring order.

Rank ``r`` produces its local chunks in ring order (chunk ``r - 1`` first, down to
chunk ``r``, modulo 8). The first is sent downstream unchanged, the next six are added
to the upstream flits and sent on, and the last is added and leaves on the result
port. The host loads the weight sets of each rank in that order. The header fields
and the order of flits on the links are given in the Prawn-GEMV interface, section
Ring links.

Number formats
~~~~~~~~~~~~~~

Weights and activations are INT8 in two's complement. The sum of the two products
of a command needs 17 bits. Accumulators, partials and ring sums are INT32 and wrap on
overflow. No legal operation wraps, because a product is at most 2^14 in magnitude, a
pass of 512 activations gives at most 2^23, and the sum over eight ranks at most 2^26,
5 bits below 2^31.

Rates
-----

===========  ===================  =========================================================
rate         required             arithmetic
===========  ===================  =========================================================
MACs         128 per cycle        4 slices x 2 activations x 16 columns = 128, or 8 for each
                                  column, which is 144 GMAC/s at 1.125 GHz
weight fill  256 bits per cycle   a beat writes one word in both SRAMs of the idle pair, so
                                  a weight set of ``4 x PASS_WORDS`` beats takes 1,024
                                  cycles at 256 words
batch        at least 4 tokens    a weight set computes for ``BATCH x PASS_WORDS`` cycles,
                                  equal to the fill time at ``BATCH`` 4
activation   64 bits per cycle    an operation needs ``BATCH x PASS_WORDS / 4`` beats in
                                  ``64 x PASS_WORDS`` cycles, ``BATCH / 256`` beat per cycle
                                  (1/64 of the port at batch 4)
ring         1 flit per cycle     128 bits x 1.125 GHz = 144 Gb/s, against a chunk of 128
             each way             flits every ``8 x PASS_WORDS`` cycles (1/16 of the link at
                                  256 words, all of it at 16)
===========  ===================  =========================================================

``MAC_COLUMNS`` (planned 16) sets the columns of every slice, and the MAC rate scales
with it. Because the weight word is 128 bits, 16 is the largest value that the
macros allow, and values from 12 to 16 are legal. At ``BATCH`` 1 and 2 the tile is
fill-bound and runs at ``128 x BATCH / 4`` MACs per cycle.

Fill against compute
~~~~~~~~~~~~~~~~~~~~

At ``BATCH`` 4 and ``PASS_WORDS`` 256 the fill and the compute of a weight set both
take 1,024 cycles, and there is no slack. If the fill started only when the swap reached
the SRAMs, every weight set would take about 1,027 cycles, and the rate would fall to
128 x 1,024 / 1,027 = 127.6 MACs per cycle. To avoid this, the sequencer counts a
weight set as present when its last beat has been accepted at the fill port, and the
fill of the next set into the freed pair starts in the swap cycle itself. The fill
pipeline then runs ahead of the swap by its own depth, and the stream stays gap-free
across slice changes.

This is safe only within a window. Take ``Dc`` as the cycles from the sequencer's issue
of a command to its SRAM read, and ``Df`` as the cycles from the acceptance of a fill
beat to its SRAM write. The beat accepted in the swap cycle must not reach the freed
pair before the last read of the old set, which needs ``Df >= Dc``. The last word of
slice 3 must land before the new set reads it, which needs ``Df < Dc + PASS_WORDS``,
and so ``Df < Dc + 16`` for every legal pass. Full rate also needs a gap-free fill
stream from the NoC router, and the workload run drives one.

Ring credits
~~~~~~~~~~~~

The receive buffer has 8 entries. The tile adds two cycles to the credit loop (the
ring-in port register and the credit output register), so 8 entries keep one flit per
cycle flowing as long as the link controller turns a credit into a flit within 6
cycles. Sums never wait for the output, and a flit at the buffer head leaves it as
soon as its local chunk is complete.

MAC slice
---------

.. table:: Slice pipeline

   =======  ==================================================================
   edge     stage
   =======  ==================================================================
   0        command port register
   1        SRAMs of the compute pair capture the address
   2        read data registered beside the macro pins
   3        multiply stage 1, partial products of both products compressed to
            carry-save
   4        multiply stage 2, carry-propagate add of the two products
   5        32-bit accumulate
   6        output register, loaded after the last command of a pass
   7 to 22  ``part_`` port register, one column per cycle
   =======  ==================================================================

If the command with ``cmd_last`` is at the slice's pins in cycle ``c``, column 0 of its
partials is at the ``part_`` pins in cycle ``c + 8`` and column 15 in cycle ``c + 23``.
The read data is registered before any logic because the macro's clock-to-output time
(218 ps typical, 240 ps with the 10% derate of a typical-only view) takes more than a
quarter of the period. The activations and the first, last and valid flags travel
alongside the data.

A fill beat goes from the ``wfill_`` port register into both SRAMs of ``wfill_pair``,
the even half into the even SRAM and the odd half into the odd SRAM, at edge 1. A
pass must be at least 16 commands long so that the output register is never reloaded
while beats remain.

The read-data, product, accumulator, output and fill-data registers are clock-gated by
pass and fill activity. Every clock-gate enable includes the synchronous reset, and
valid, counter and control flops are not gated, to make sure that a reset reaches
them.

Ring engine
-----------

The eight ``fakeregfile_128x64`` macros form four macro pairs of 128 words of 128
bits (lanes 0 and 1 in one macro, lanes 2 and 3 in the other). Each macro has one read
and one write port on ``clk``. The pairs hold four chunk banks of 128 words, spread
over all four pairs: word ``w`` of bank ``b`` is in pair ``w mod 4`` at row
``32b + w / 4``. Partial beats fill the banks in order, 128 beats to a local chunk,
and the banks act as a queue of four chunks.

.. table:: Ring-engine state

   ===============  ==============================================================
   state            contents
   ===============  ==============================================================
   rank and tag     ``RING_RANK``, and ``RING_TAG`` as the tag of the next operation
   tail             the bank being filled by partial beats, its written-word count
                    (0 to 128), its local chunk ``k`` and its tag
   each bank        valid, ``k``, tag, complete (all 128 local words written) and
                    done count (words that the add pipeline has finished, in order)
   head             the oldest chunk whose last word has not issued, and its send
                    count
   held write-back  valid bit, bank, index and word of one write-back that a beat
                    delays by a cycle
   expected header  tag, hop (0 to 6) and index (0 to 127) of the next upstream flit
   ===============  ==============================================================

A bank is allocated at the first beat of its chunk. A chunk with ``k = 0`` takes the
tag in ``RING_TAG``, and chunks 1 to 7 keep the tag of their operation. The top
reaches these registers over the ``rb_`` bus.

Add pipeline
~~~~~~~~~~~~

.. table:: Ring loop

   ====  ======================================================================
   edge  stage
   ====  ======================================================================
   0     ring-in port register, which feeds the buffer head directly when the
         buffer is empty
   1     header check, and the bank captures the read address (the flit index)
   2     bank read data registered, with the upstream data delayed alongside
   3     four 32-bit lane adds into the sum register
   4     ring-out port register, result FIFO, or write-back into the bank
   ====  ======================================================================

The loop from the ring-in port register to the ring-out port register is 4 cycles,
within the limit of 5, which leaves one cycle for timing fixes. The read data is
registered for the same reason as in the slice.

Protocol rules
~~~~~~~~~~~~~~

#. A flit at the buffer head whose header is not the expected one is dropped as the
   Prawn-GEMV interface describes. The expected flit waits at the head until a valid
   bank holds its local chunk (expected tag, ``k`` = expected hop + 1) with all 128
   words written. It then leaves the buffer, returns its credit, and issues a read of
   word ``index`` of that bank. Because an add waits for the whole chunk and not just
   its word, no write-back can ever go to a word that a beat has still to write.
#. A flit never waits for the output's credits or room. It waits only in a cycle in
   which a send reads the macro pair of its word (rule 4).
#. At the sum stage a sum whose bank is the head, whose index equals the head's send
   count and which the output can take leaves without a write-back (a bypass). For the
   ring-out port that means a credit, and for the result port it means room in the
   result FIFO, counting flits in flight. With no send from any bank in flight it goes
   straight to the port register. Otherwise it follows the sends in flight through two
   registers of the send pipeline and leaves right after them, so that flits keep
   their order. Every other sum is written back into its bank word (rule 9). The
   bank's done count becomes ``index + 1`` at a bypass, and at a write-back when the
   word is written.
#. Only the head chunk sends, in index order from its send count. A word can be sent
   once the send count is below the ready count, which is the written count for
   ``k = 0`` and the done count otherwise. A send reserves its credit or FIFO slot at
   issue. The head sends in every cycle in which it has such a word and the output
   has room. An add whose word is in the same macro pair as that send waits for the
   next cycle.
#. Chunks leave strictly in production order. In the cycle that the head issues its
   last word, by a send or a bypass, its bank frees and the head moves on, so the
   next chunk's first word can issue in the following cycle. ``part_credit`` pulses
   for one cycle and ``RING_CHUNKS`` counts. Each send carries its chunk's tag, hop
   and chunk number through the bank read, because the head has moved on by the time
   its flit is formed. A beat reaches the freed bank only after ``part_credit`` has
   returned the bank credit to the sequencer, when the bank's last send has left the
   read pipeline, and each send takes its word at issue in any case.
#. An outgoing flit carries its index, chunk ``(r - 1 - k) mod 8``, hop ``k``, its tag
   and reserved bits of zero. Words of ``k = 7`` go to an 8-flit result FIFO, whose
   free count less the flits in flight gates issue, because ``res_ready`` reaches the
   issue stage two cycles late.
#. The ring-out credit count starts at zero after reset, rises with each
   ``ring_out_credit`` pulse and falls with each send reserved. The initial ring-in
   credits leave as pulses at the times that the Prawn-GEMV interface gives in section
   Resets.
#. A partial beat that finds the tail bank still valid is dropped. The sequencer's
   bank credits prevent this.
#. A write-back goes to its macro pair's write port in the cycle of its sum, unless a
   beat writes that pair in the same cycle. Then the engine holds it for one cycle and
   writes it in the next. Beats in consecutive cycles take consecutive pairs, and so
   do write-backs, also from one chunk to the next because a chunk fills the four
   pairs 32 times. A held write-back therefore never meets the next beat, and the next
   write-back never meets the held one.

The macro pairs keep the ring-out port busy at any link delay. In a ring of tiles
that send in step, the adds of the last words of local chunk ``k + 1`` still read its
bank in the first cycles in which that chunk is the head, for as many cycles as the
loop from a send on one rank to the add on the next (four cycles on a straight wire,
and one more for each cycle that a link adds). Sends of the chunk's first words and these adds
read different words of one bank. With the words spread over four pairs, a send and an
add meet on one pair only when their indices agree mod 4. The add then waits one
cycle, after which both advance one word a cycle on different pairs. A ring of eight
therefore sends one flit per cycle on every link at 16-word passes whatever the
delay between its chips, and the ring-out port never idles while the head has a
finished word and a credit.

A chunk that becomes the head while the last sends of the chunk before are still in
the read pipeline sends its first sums by following those sends (rule 3). Its later
sums are each next in line when they arrive and leave the same way, one a cycle, so
a tile whose upstream flits arrive as the chunk starts never writes them back and
never waits for a write or for a macro pair.

The write-back breaks the circular wait in which each rank's output is held by its
own first chunk while the rank downstream waits to add. The bypass rule keeps a newer
sum from overtaking the unsent words of an older chunk, which would deadlock the ring
once a chunk is longer than the credit count.

The rules are free of deadlock by this argument. Local chunk ``k`` of rank ``r``
needs a free bank, which needs every word of chunk ``k - 4`` of the same rank issued.
Sending
chunk ``j`` needs its upstream flits (rank ``r - 1`` has sent its chunk ``j - 1``) and
downstream credits (rank ``r + 1`` has completed its local chunk ``j + 1``, which needs
its chunk ``j - 3`` sent). Every dependency lowers the chunk index, so no cycle can
form. The Murphi models check this, with data, order and bank ownership.

Top
---

Sequencer
~~~~~~~~~

The sequencer issues one command per cycle to all four slices: word address, two
activations, first and last of pass, and pair. Pass ``p`` of an operation uses weight
set ``p / BATCH`` and token ``p % BATCH``, with words 0 to ``PASS_WORDS - 1``. An
operation therefore uses ``64 / BATCH`` weight sets. The sequencer stalls only in these cases:

* a pass that starts a chunk (``p % 8 = 0``) waits for a bank credit. It holds 4
  after reset, spends one at each chunk start and gets one back with each
  ``part_credit`` pulse.
* at a weight-set boundary it waits until the next weight set has been accepted from
  the fill port, then swaps pairs.
* an operation waits for its token batch and its first weight set.

Passes, weight sets and operations otherwise follow back to back.

Activation buffer
~~~~~~~~~~~~~~~~~

``u_abuf0`` and ``u_abuf1`` work as a ping-pong pair. One serves the running operation
while the other fills with the next operation's batch. Each holds 2,048 activations
(256 words of 8). A batch of ``BATCH`` 1 to 4 takes ``BATCH x PASS_WORDS / 4`` words
of one buffer, at most 256. At ``BATCH`` 8 the batch takes both buffers, with tokens
4 to 7 in the second, and at most 512 words, so ``BATCH`` 8 is legal at every
``PASS_WORDS``. The sequencer reads one word every 4 commands and shifts out two activations per command,
so a buffer is read in one cycle of four and never meets a write.

Weight-fill path
~~~~~~~~~~~~~~~~

A fill beat passes through the port register in the top strip and one pipeline stage
in the strip at the centre of the die. From there one broadcast bus runs west to
slices 0 and 1 and another east to slices 2 and 3. Each slice gets a separate
``wfill_valid`` with the shared pair and address. Within a weight set the beats go to
slice 0 words 0 to
``PASS_WORDS - 1``, then slices 1, 2 and 3. ``wfill_ready`` is high while the stream
is armed and the idle pair does not yet hold the next weight set. The depths of this
path and of the command path must satisfy the window given in section Fill against
compute.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

Every register-port input is registered on ``reg_clk`` at the port. When a new request
is taken, address, write enable and data are captured into hold registers, and the
request level toward ``clk`` rises one ``reg_clk`` cycle later. On the ``clk`` side a
two-flop synchronizer samples the level, the access is done once (a top register, or
the ring engine over ``rb_``), the read data is held in a register, and the
acknowledge level rises one ``clk`` cycle later. The ``reg_clk`` side synchronizes the
acknowledge and drives ``reg_ack`` and ``reg_rdata`` from registers. The handshake
returns to zero the same way.

The crossing paths have written maximum delays of one ``clk`` period in both
directions (888.9 ps at 1.125 GHz), from the hold registers into the ``clk`` domain
and for the read data back. Because the request is launched one ``reg_clk`` period
(4.0 ns) after the hold registers load, the address and data have settled before any
``clk`` register acts on them.

SRAMs, clock gates and synchronizers sit behind wrappers. The kit ships no correct
simulation model of ``fakeregfile_128x64``, and the project provides one.

Clocks, modes and resets
------------------------

.. table:: Clocks

   ===========  =====================  ================================
   clock        period                 relation
   ===========  =====================  ================================
   ``clk``      0.8889 ns (1.125 GHz)  the link controller's flit clock
   ``reg_clk``  4.0 ns (250 MHz)       asynchronous to ``clk``
   ===========  =====================  ================================

.. table:: Modes

   ==========  ========================  ==========================================
   mode        clocks                    held by case analysis
   ==========  ========================  ==========================================
   ``func``    as above                  ``test_mode`` = 0
   ``shift``   both at 10 ns (100 MHz)   ``scan_en`` = 1, ``test_mode`` = 1
   ==========  ========================  ==========================================

In ``func`` the constraints time ``scan_en`` as an input on ``clk`` rather than hold
it at 0, and bound its paths into the ``reg_clk`` registers of chain 23 by one ``clk``
period with no hold check. Setup uncertainty is 27 ps and hold uncertainty 8 ps in
both modes. The partitions
have ``clk`` only. Every scan chain stays within one clock domain, and the clock gates
are transparent in shift because their test enable is ``scan_en``.

Resets
~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each is
asserted asynchronously and released through a synchronizer in the top. Every other
flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
core reset passes one more register in the top and is registered again at each
partition port. In ``test_mode`` the synchronizers are bypassed.

A core reset alone aborts the ring operation and loses the flits in flight. No core
port accepts a transfer while the core is in reset, and ``reg_ack`` stays low. The
link controllers' port logic is reset by the same ``rst_n``, so both ends of each link
restart their credits together. The initial credits are timed so that neither end
loses one when the two leave reset a few cycles apart. ``wfill_ready`` and
``act_ready`` stay low after a core reset until the host arms each stream again, so
that the NoC router restarts both streams at their first beat and no weight set or
batch comes in out of phase.

A register reset alone drops a half-done access on the ``reg_clk`` side. The ``clk``
side finishes an access that it has started exactly once, and the ``reg_clk`` side
takes no new request until the ``clk`` side's acknowledge level is low. The exact
outcome at the ports of each reset is given in the Prawn-GEMV interface, section
Resets.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with the long edge north, at a starting utilization of
52% of the flat design over the core.

.. table:: Outline derivation

   =========================  ====================================================
   item                       figure
   =========================  ====================================================
   weight SRAMs               16 x 1,404.5 um2 (16.72 x 84.0 um) = 22,471.7 um2
   chunk-bank macros          8 x 280.9 um2 (8.36 x 33.6 um) = 2,247.2 um2
   activation SRAMs           2 x 702.2 um2 (16.72 x 42.0 um) = 1,404.5 um2
   standard cells (estimate)  125,000 x 0.11 um2 = 13,750 um2
   total                      39,873 um2
   core at 52%                76,679 um2, which at 2:1 is 391.6 x 195.8 um
   core as placed             392.04 x 196.02 um (7,260 sites by 726 rows), 51.9%
   die                        397.44 x 198.72 um, with a margin of 2.70 um west and
                              east and 1.35 um north and south, which keeps the die
                              exactly 2:1
   =========================  ====================================================

The outline is fixed from the first full pass.

Arrangement
~~~~~~~~~~~

From north to south the core holds a top strip of about 10 um, a north band of 48
um, a channel of 5 um and the row of slices of 133 um (10 + 48 + 5 + 133 = 196).

* The top strip runs along the whole north edge under the pins. It holds the port
  registers of the fill and activation groups and the fill pipeline stage at the
  centre, and its horizontal tracks untangle the interleaved pin order.
* The north band holds ``u_ring`` at the centre, directly under the ring and result
  pins, which connect straight to its port registers. The top region to its west holds
  the activation buffer, the sequencer and the register port. The region to its east
  holds the east end of the fill broadcast and spare area.
* The four slices stand in a row along the south edge, each about 93 x 133 um, with
  plain channels of 5 um between them and 2.5 um at the west and east ends
  (4 x 93 + 3 x 5 + 2 x 2.5 = 392). Their pins are on their north edges, facing the
  band.

``u_ring`` is about 136 x 48 um (an estimate). It holds 2,247 um2 of macros and about
2,090 um2 of cells, which is 66% with the macros. The top regions beside it are then
about 128 um wide each.

Inside a slice
~~~~~~~~~~~~~~

The four weight SRAMs stand along the south edge, with compute pair 0 in the west half
and pair 1 in the east half. The two SRAMs of a pair face each other, the even one
mirrored, so that both pin edges face one logic channel of (93 - 4 x 16.72) / 2, about
13.05 um. The two pairs stand back to back in the middle, where neither has pins. The
channel holds the read-data registers and the hold buffers on the SRAM inputs (an
estimate of about five for each input pin). The MAC array and the accumulators lie in
the 49 um above the SRAMs, and the ports along the north edge. The slice has about 340
pins (``cmd_`` 28, ``wfill_`` 266, ``part_`` 33, clock, reset and scan), and the 93 um
edge offers 484 places on M5 at a pin pitch of 0.192 um (every fourth track).

Rows in a 13 um channel get no tap cells from the stock command, which skips rows
shorter than 14 um. The floorplan script places a tap in every row segment of every
macro channel, in both partitions, and the CI floorplan check holds it.

Inside the ring engine
~~~~~~~~~~~~~~~~~~~~~~

The eight chunk-bank macros stand in one row below the ring port registers, lanes 0
and 1 in the west half and lanes 2 and 3 in the east half, so that the lanes of slices
0 and 1 arrive from the west and those of slices 2 and 3 from the east. The macros are
mirrored in pairs so that every pin edge faces a channel that holds the read-data
registers and lane adders of its lanes. The receive buffer, the result FIFO and the
port registers lie above the row, under the pins. Taps are placed as in the slices.

An area of about 200 um2 beside the macros is kept at low density for the late change.
The parity check needs about 250 cells or 30 um2 (an estimate), which leaves the area
at about 15% density with room for sizing.

West-east crossing
~~~~~~~~~~~~~~~~~~

Because the top has only M7 over ``u_ring``, which is vertical, each west-east wire of
the top passes through the strip or the channel above the slices, about 15 um together.

.. table:: Crossing budget at the cut through ``u_ring``

   ===============  =============================================================
   tracks or wires  item
   ===============  =============================================================
   962              tracks of M2, M4 and M6 in 15 um (416 + 312 + 234 at pitches
                    of 36, 48 and 64 nm)
   720              usable, about three quarters, because M2 carries the cell
                    rails and pins (estimate)
   267              one fill broadcast bus (256 data, 8 address, pair, 2 valids)
   28               command bus to slices 2 and 3
   66               activation group, if its pins fall east of the centre
   19               reset and scan of slices 2 and 3
   380              total demand, 53% of the usable tracks (estimate)
   ===============  =============================================================

The split broadcast puts only one fill bus on each half of the cut. A single fill stage
in the west region would put about 633 wires through it (88%). The register bus enters
``u_ring`` from the west and does not cross. The untangling of the pin order adds
local strip traffic that depends on the written pin order, and the top's global-route
congestion map is the check on both.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The partitions route on M1 to M6 and carry their supply pins on M6. The top routes on
M1 to M7 and owns M7 over the partitions, where only vertical top routes exist. M8
and M9 carry the top's power grid. M6 and M8 are both horizontal, so no via stack can
join them directly. The top therefore runs M7 power straps over each partition, at
most 20 um apart and aligned to its M6 pins, and these tracks are taken out of the
top's M7 signal budget. Over a slice that is at least 5 strap pairs in 93 um.

A partition's current reaches the top's grid through its M6 pins, and the sign-off
drop analysis feeds all of it into the middle of each pin shape. Over the middle of
each partition copy's pins the top therefore stacks a feed column: M7 straps
alternating VDD and VSS (six at 0.64 um over the ring engine, where the fill broadcast
needs the rest of M7; a pair of the 5.4 um straps over a slice), a narrow M8 row of
each net over each pair of pin rows, and M9 supply straps over the M7 straps. The
rest of M8 and M9 is a mesh of 1.6 um straps.

The static IR-drop limit of 3% per rail is split into 1.25% inside each partition and
1.75% in the top, because the drops of the two levels add (8.75 mV and 12.25 mV at
0.7 V). The first pass had 1% and 2%. The top measured 1.33% and its stack with a
partition at most 1.54%, while the ring engine's 0.99% left nothing for the lane
parity checker, so 0.25% moved from the top to each partition.

.. table:: Macro power for IR analysis

   ========================  ======  ======================
   macro                     each    per level
   ========================  ======  ======================
   ``fakeram_256x128``       4 mW    16 mW in each slice
   ``fakeregfile_128x64``    2.5 mW  20 mW in ``u_ring``
   ``fakeram_256x64``        2 mW    4 mW in the top
   ========================  ======  ======================

The cells' power comes from the activity of the workload run.

Clock plan
~~~~~~~~~~

The ``clk`` pin sits at the centre of the north edge, and ``reg_clk`` on the west edge
near the register port. Each partition has an insertion-delay budget for each corner,
taken from its own timing view. The top's tree drives each partition's clock pin early
by that latency, so that the partition's port registers and the top's registers that
talk to them are clocked at the same time. Without this, partition port registers
would sit 100 to 150 ps later than the top's, and the boundaries would need about a
thousand hold buffers (both estimates). The hold buffers that remain at the boundaries
are counted in the cell estimates.

.. table:: Insertion delay of the routed partitions, mean register arrival on the
   extracted views (run R16 of the runs table)

   ===============  ===================  =======  =======  ===================
   partition        SS, 0.63 V, 100 C    TT       FF       first estimate (SS)
   ===============  ===================  =======  =======  ===================
   ``mac_slice``    171 ps               129 ps   105 ps   150 ps
   ``ring_engine``  146 ps               109 ps   88 ps    120 ps
   ===============  ===================  =======  =======  ===================

Both trees came out 20 to 30 ps longer than the first estimate, because the SRAMs and
register files stay on the register tree and are balanced with the registers. The top
takes these figures from the partitions' Liberty views.

The ``reg_clk`` tree serves only the register side of the crossing and is not
balanced against ``clk``.

Flat timing of the tile must keep 10 ps of hold slack at FF beyond the 8 ps
uncertainty, so that an ECO that reroutes nets inside a partition has room. Each
level repairs hold to that margin plus the amount by which flat timing reads its
paths worse than the level alone:

.. table:: Hold repair margins

   ===============  ======  =================================================
   level            margin  flat against alone at FF
   ===============  ======  =================================================
   ``mac_slice``    10 ps   its own paths equal, paths into it 9.5 ps better
   ``ring_engine``  13 ps   paths from the ring-in ports up to 2.9 ps worse
   ``gemv_tile``    17 ps   port paths up to 6.5 ps worse, because flat timing
                            takes the port budgets' reference from the mean of
                            every register
   ===============  ======  =================================================

The partitions repair at the clock tree stage and the top on its routed layout. The
ring engine needs about 4,000 hold buffers for its margin, so its repair may add
buffers up to 40% of its cells. The derivation is in the record "Closure of the
frozen design".

Utilization
~~~~~~~~~~~

The 52% starting figure is of the flat design over the core. The figure of each level
differs, and the project's utilization script reports all of them.

===============  ======================  ===================================  ===========
level            area                    contents                             utilization
===============  ======================  ===================================  ===========
flat             76,848 um2              39,873 um2                           52%
``mac_slice``    93 x 133 = 12,369 um2   5,618 um2 of macros, 2,640 um2 of    67%
                                         cells (estimate)
``ring_engine``  136 x 48 = 6,528 um2    2,247 um2 of macros, 2,090 um2 of    66%
                                         cells (estimate)
``gemv_tile``    76,848 um2              partitions counted as macros, 1,404  76%
                                         um2 of SRAM, 1,100 um2 of cells
===============  ======================  ===================================  ===========

Targets
-------

==================  ===========================================================
target              value
==================  ===========================================================
core clock          1.125 GHz, setup at SS 0.63 V 100 C with 5% OCV, hold at SS
                    and FF
macro timing        typical view only, derated by 10%
uncertainty         27 ps setup, 8 ps hold
port budgets        as in the Prawn-GEMV interface, section Top ports
ring loop           at most 5 cycles from port register to port register (4 as
                    designed)
outline             2:1, long edge north, 52% starting utilization, plain
                    channels of at most 10 um
pin edges           ring, fill, activation and result north, register port and
                    scan west
layers              partitions M1 to M6, top M1 to M7, M8 and M9 for power
static IR drop      3% per rail, 1.25% in each partition and 1.75% in the top
threshold voltage   SLVT at most 25% of cells, most MAC paths in LVT
throughput          8 MACs per column per cycle at ``BATCH`` 4, 1 ring flit per
                    cycle each way
==================  ===========================================================

Figures that rest on the typical-only SRAM models are estimates, and the run records
mark them so.

Partition budgets
-----------------

Every partition port is registered inside its partition and gets a budget in that
partition's constraints. The budgets and their derivation are in the
Prawn-GEMV partition budgets.

Model checking
--------------

The ring protocol is model-checked in Murphi before its RTL is written. The models,
their sizes, what they leave out and what they found are in the Prawn-GEMV model
checking. The protocol rules in section Ring engine are the ones that the models check.
Writing the pipeline model settled these points, which the RTL follows:

* A word counts as done at the edge of its write-back or bypass, not when its sum is
  formed. Counted earlier, the sender and the bypass could take the same word.
* A send from the bank takes three edges to the ring-out port register, one fewer
  than the add path, so a bypass and a bank send never meet at the port register or
  compete for one credit, and the port needs no arbiter.
* The result FIFO's room ignores a pop in the same cycle.
* The ring-in port register is not a receive-buffer entry.
* A bank frees in the cycle that its last word issues, and ``part_credit`` pulses in
  the cycle after that. Each send carries its chunk's header fields through the bank
  read.
* A held write-back counts as done when it is written, not at its sum stage. Counted
  earlier, a send could read the word before it is written.
* A credit returned while the initial credits go out takes a pulse of its own, as
  the Prawn-GEMV interface gives in section Resets. The models found that it could
  otherwise fall on an initial pulse and be lost.

Lane parity
-----------

After the frozen design closes, the link controller adds even parity for each 32-bit
lane of a ring flit and carries it in the reserved header bits ``ring_in_hdr[19:16]``.
The tile checks it. The change is an ECO in ``ring_engine``: its cells are placed in
the room kept beside the chunk-bank macros, every frozen cell keeps its place, and
outline, pins, the ring loop and every target stay as frozen.

.. table:: Parity bits of a ring-in flit

   ===================  ====  ========================
   header bit           lane  data bits
   ===================  ====  ========================
   ``ring_in_hdr[16]``  0     ``ring_in_data[31:0]``
   ``ring_in_hdr[17]``  1     ``ring_in_data[63:32]``
   ``ring_in_hdr[18]``  2     ``ring_in_data[95:64]``
   ``ring_in_hdr[19]``  3     ``ring_in_data[127:96]``
   ===================  ====  ========================

A lane is in error when its 32 data bits and its parity bit hold an odd number of
ones. The frozen ring engine already has pins for ``ring_in_hdr[19:16]`` and keeps the
four bits in its ring-in port register, unread, so the change needs no new pin or port
flop. Every flit that the ring-in port register takes is checked, whatever its header
and whether it is later added to a local word, forwarded or dropped. The check does
not change how the flit is handled, so a flit in error is summed and sent on like any
other. The tile sends no parity: ``ring_out_hdr[19:16]`` stays 0, and the link
controller generates the parity of the tile's outgoing flits.

Checker pipeline
~~~~~~~~~~~~~~~~

The checker reads the ring-in port register, which also starts the ring loop. To keep
the parity trees off the loop's paths, the checker has its own register stage.

.. table:: Parity pipeline, in edges from the one at which the ring-in pins are
   sampled

   ====  ======================================================================
   edge  stage
   ====  ======================================================================
   0     ring-in port register (valid, header with its parity bits, data)
   1     four lane-error bits, each the parity of its lane and parity bit, gated
         by the flit's valid
   2     sticky error bit and error count, from the OR of the four lane bits
   ====  ======================================================================

Each output of the port register gains one to three gate inputs (synthesis builds the
trees partly from full adders, so some data bits feed two or three of them) and a
wire to the checker, and nothing else in the loop changes. The loop stays at 4 cycles.

Registers
~~~~~~~~~

The two reserved addresses of the ring engine's register map take the checker's
state, a sticky error bit (``RING_PARITY`` at 0x10F0) and a 16-bit saturating count of
flits in error (``RING_PARITY_ERRORS`` at 0x10F4). Both are in the core domain, so a
core reset clears them and a register reset alone does not. Their fields, the
outcome when an error meets a clearing write, and the behaviour at each reset are
given in the Prawn-GEMV interface, section Lane parity. The sticky bit follows the
rule of ``RING_STATUS.drop``, in which an event wins over a clear in the same cycle,
and the count takes the event after the clear. The ring-in port register's valid is
held low while the core is in reset, as in the frozen design, so no flit is checked
then.

The metal change of the 1.25 GHz grade (``ring_engine_1250_metal``) adds a sticky bit
for each lane in bits 4:1 of ``RING_PARITY``. The four bits (``lane_flags``) are set
from the checker's lane-error register at the edge at which the sticky error bit is
set from its OR, and they follow the sticky bit's rule. To let a write clear them,
the register block's captured write data (``wdata_q``) widens from bits 2:0 to 4:0.
The change therefore adds six flip-flops, and bits 4:1 of the read-data register
gain one term each. Every other register and its logic stay as they are, because the change
is built from the base's spare cells with wires and vias alone. The RTL of the change
is ``metal/lane_errors_rtl.patch``, applied after the lane parity patch.

Scan
~~~~

The new flip-flops are scan flip-flops like every other, and the ECO stitches them
into one of the ring engine's four chains, which grows by their number. The scan shift
check runs through every chain of the ECO design.

Cost
~~~~

A trial synthesis of the patched ring engine, with the frozen design's settings,
gives the checker's size. The whole ring engine grows from 9,578 to 9,804 cells
(+226) and from 3,969.5 to 3,999.6 um2 of cells (+30.0 um2). About 29 of those cells
come from synthesis reworking logic that the change does not touch, which the ECO does
not take over, because it copies only the changed registers' cones.

.. table:: Checker size (trial synthesis, an estimate before layout)

   =====================================  =====  ========  =====
   part                                   cells  area um2  sites
   =====================================  =====  ========  =====
   parity trees and valid gating          90     14.4
   sticky bit, count and clear logic      64     6.3
   flip-flops (4 lane, 1 sticky, 16       21     6.1       420
   count)
   checker total                          175    26.9      1,843
   read-data multiplexer, added cells     22     1.9
   =====================================  =====  ========  =====

The changed registers are the 21 new flip-flops and the read-data register
``rdata_q[15:0]`` of the register block. The 175 cells take 1,843 placement sites of
0.054 x 0.27 um.

The ECO built on the closed ring engine added 347 cells and removed 31 (run E1 of the
record "Ring engine lane parity ECO"), about 130 more than the estimate. It rebuilds
the whole read-data multiplexer of bits 15:0 from the patched netlist, because reusing
frozen gates that compute the same terms drew long wires to the room and cost 74 ps of
setup. The other extra cells are a clock buffer, a scan-enable buffer and 14 repair
buffers. The 333 cells that the stage places hold 2,665 of the room's 13,640 sites,
and the 14 repair buffers stand outside it.

Room, timing and power
~~~~~~~~~~~~~~~~~~~~~~

The frozen floorplan keeps the room between the two halves of the bank row, 10.5 um
below and west of the ring-in port registers' mean location. It is a partial
placement blockage of 20% density, from (72.006, 0.270) to (78.006, 33.870) um in the
ring engine's die, and global placement treats it as full, so only the clock tree and
repair could add cells to it. It covers 124 rows of 110 sites, 13,640 sites in all,
against the checker's 1,843 (13.5%). In the routed frozen ring engine of run R26 not
one of those sites holds a cell, filler or tap, and ``make ring_room`` reports
the count for any routed ring engine.

In the routed frozen ring engine of run R26, the paths from the port register's data
outputs have 597.7 ps of setup slack at SS, and their hold slack at FF is 13.8 ps on
functional paths and 9.4 ps on scan paths. Each output drives 1 to 3 loads of 1.0 to
8.5 fF through the buffers to its 10 sinks. The one to three gate inputs that the
checker adds to each output cost a few picoseconds on paths with nearly 600 ps to
spare, and none of the ring loop's paths starts at these outputs through the checker.

At one flit per cycle with random data (activity 0.5 on every ring-in data and header
pin, 0.1 elsewhere, at TT), a power analysis of the trial netlist against the frozen
one gives 0.06 mW more, an estimate. The ring engine's sign-off run counts 71.9 mW, of
which 69.4 mW is in the register files, at 0.99% static drop. Drop follows current,
so the checker adds under 0.01 percentage points even at ten times the estimate, and
the ring engine stays inside its 1.25%.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO is signed off at the level that it changes. The configuration
``ring_engine_eco`` holds the ECO ring engine to the routed frozen ring engine with
its ``[frozen]`` table (pins, pin order, outline and the placement of every frozen
cell but the 31 removed ones) and with the size goals of this section. The ECO tile, ``gemv_tile_eco``, has no
``[frozen]`` table, so its ``frozen`` check reads not applicable. Its top-level layout
is the frozen top's file itself, and a comparison of a file with itself can show
nothing. ``make eco_tile_frozen`` shows instead that the ECO tile's DEF and the ECO
ring engine's abstract equal the frozen top's DEF and the frozen ring engine's
abstract byte for byte. It runs in ``make own_checks_eco`` and must fail on a copy
with one changed byte.

1.25 GHz grade
--------------

The grade is the lane parity design, with the lane error bits of ``RING_PARITY``, at a
core clock of 1.25 GHz (800 ps), for chips whose link controller moves 160 Gb/s each
way. It drops into the same tile site: the function per cycle, the register map, the
ring protocol, the outline and every top pin stand as in release 1.0.1, with bits 4:1
of ``RING_PARITY`` added. Only the core clock changes otherwise. The port budgets stay in
ps, and the uncertainty, corners, OCV, SLVT share, layers, IR limits (with the macro
powers scaled by the clock ratio) and throughput targets stay as in section Targets.

.. table:: Configurations of the grade

   =====================  ===============  ==================================================
   configuration          module           limits
   =====================  ===============  ==================================================
   ``mac_slice_1250``     ``mac_slice``    ``clk`` 0.800 ns, SRAM 4.45 mW, IR 1.25%
   ``ring_engine_1250``   ``ring_engine``  ``clk`` 0.800 ns, register file 2.78 mW, IR 1.25%
   ``gemv_tile_1250``     ``gemv_tile``    ``clk`` 0.800 ns, ``reg_clk`` 4.0 ns, SRAM 2.23 mW,
                                           IR 1.75%
   =====================  ===============  ==================================================

Sources
~~~~~~~

The grade's RTL is the released RTL with the lane parity patch (``eco/``) applied to a
copy, so the parity checker is synthesized and placed with the rest of the ring
engine, not added by the ECO stage. A patch of the grade's own, ``patches/*_1250.patch``,
would follow it for timing changes, and none was needed: every path of the grade met
800 ps without one. The testbench is the release's, with the parity patch, and runs at
``+period_ns=0.8``.

``make grade_1250-sources`` builds the grade's tree in ``build/g1250``: a copy of the
sources with the patches applied, in which each file named ``NAME_1250.EXT`` under
``constraints/``, ``flow/``, ``scripts/`` and ``tests/`` takes the place of
``NAME.EXT``. The released make rules then run in that tree as they are. The grade's
own files are its constraints (``constraints/*_1250.*.sdc``), its clock-tree stage
(``flow/cts_1250.tcl`` with ``flow/scan_order.tcl``), its routing stages and the top's
session set-up (``flow/groute_1250.tcl``, ``flow/route_1250.tcl``,
``flow/gemv_tile_setup_1250.tcl``), the ring engine's settings
(``flow/ring_engine_1250.tcl``), its design descriptions (``designs/*_1250.json``),
its sign-off configurations and its make rules (``flow/grade_1250.mk``). Nothing in
``rtl/``, ``eco/`` or the released constraints and rules changes, so the released
designs rebuild as before.

Implementation
~~~~~~~~~~~~~~

The grade differs from the released flow in four places:

* The partition port budgets come from the flat tile's own delays (the Prawn-GEMV
  partition budgets, section 1.25 GHz grade). The ring engine's ring and result
  outputs get the tile's budget plus the top's buffers and wire, and the
  register-driven inputs get their earliest flat arrival as minimum delay.
* After the clock tree each scan chain is stitched again leaf by leaf, so that a shift
  hop crosses between clock leaf nets once per leaf instead of at random.
* No hold repair pads ends that already meet its margin, and the repair after the
  clock tree holds the nets to two or more macros whole, so that their buffers go in
  at the driver.
* The ring engine keeps its rows 1.5 um off the register files' pin edges and has no
  room for a late change.

The hold margins stay at 10 ps in a slice, 13 ps in the ring engine and 15 ps (17 ps
on the routed layout) at the top, but a slice's repair on the routed layout aims at
13 ps. Sign-off's extraction reads the slice's hold paths up to 2.4 ps worse than the
flow's, and with the higher routed margin flat timing keeps the 10 ps at FF that
section Clock plan asks for with either extraction. The ring loop stays at 4 cycles, which
leaves one in reserve, and each 32-bit lane add still finishes in one cycle.

Spare cells and the metal change
--------------------------------

Every level of the grade carries groups of spare cells, for changes that leave its
base layers alone. The grade is built with the lane error bits of ``RING_PARITY`` from
RTL, as the compact derivative is, and its configurations keep the grade's names and
locked limits.

In release 1.2 the lane error bits were the first change made with the spares, from
wires and vias only, on a base without them (``ring_engine_1250_metal`` with
``gemv_tile_1250_metal``). The mended chunk-bank free rule (section Ring engine) gave
the base a new netlist and layout, on which that change no longer closes: the nets
that carry lanes 2 and 3 are wired on M5, and the only nets below M5 that carry lane 3
are weak adder outputs far from a spare (record "Chunk boundaries of the ring-out
port"). The change's scripts, gate-level patch and configurations stay in the tree
outside the build and run at commit bdbceea. The rest of this section describes the
spare groups, and the change as it was made on release 1.2's base.

Spare groups
~~~~~~~~~~~~

A group holds the cells that a small change most often needs. All are LVT.

.. table:: Cells of one spare group

   ==============================  =====  ===============================================
   cell                            count  connection in the base
   ==============================  =====  ===============================================
   ``SDFHx1`` scan flip-flop       2      D on the group's tie-low net, CLK on an
                                          ungated clock leaf, SE on ``scan_en``, SI and
                                          QN in that clock's scan chain
   ``NAND2x1``, ``NOR2x1``         2, 2   every input on the tie-low net, output open
   ``AOI21x1``, ``OAI21x1``        1, 1
   ``AO22x1``, ``XOR2x1``          1, 1
   ``INVx2``, ``BUFx2``            2, 2
   ``TIELOx1``                     1      drives the group's tie-low net
   ==============================  =====  ===============================================

The group beside the ring engine's ``rb_`` pins also holds four ``BUFx4``, the size
of the ring engine's port buffers, so that a newly read register-bus bit gets a port
buffer without a new cell. The combinational spares, the tie cell and the tie net are
``dont_touch``, so no repair resizes, buffers or removes them. The spare flip-flops
are not, because the clock-tree builder stops on a ``dont_touch`` sink. They are
balanced like any register, and a flip-flop taken into use is clocked, balanced and
scanned as it stands.

``flow/spares.tcl`` places the groups after the first global placement and before
the scan chains are stitched. Each place of a level is a query: the registers whose
names match a pattern, or the ports that the group stands beside. The script splits
the query's registers into as many clusters as the place has groups and puts each
group on the free sites nearest a cluster's centre, fixed there for the rest of the
flow. An empty query spreads groups over all the level's registers.

.. table:: Spare groups of each level

   ===============  ===============================  ======  =======================================
   level            place (query)                    groups  why
   ===============  ===============================  ======  =======================================
   ``mac_slice``    command (``cmd_*``, ``beat*``,   3       command decode and the weight pairs'
                    ``read_valid*``,                         handshake
                    ``weight_valid*``)
   ``mac_slice``    fill (``wfill_addr_q*``,         3       fill addressing and pairing
                    ``wfill_valid_q*``,
                    ``wfill_pair_q*``)
   ``mac_slice``    spread                           5       the MAC columns
   ``ring_engine``  registers (``u_registers.*``)    3       new register fields
   ``ring_engine``  parity (``u_parity.*``)          2       the lane parity check
   ``ring_engine``  receive (``u_receive.*``)        1       the receive buffer
   ``ring_engine``  rb (the ``rb_*`` pins)           1       newly read register-bus bits, with
                                                             four port buffers
   ``ring_engine``  spread                           2       the adder and the sender
   ``gemv_tile``    register port                    1       ``reg_clk`` flip-flops for the
                    (``u_reg_port.*``)                       register port
   ``gemv_tile``    sequencer (``u_sequencer.*``)    1       command sequencing
   ``gemv_tile``    fill (``u_fill_path.*``)         2       the fill path
   ``gemv_tile``    spread                           2       the rest of the top
   ===============  ===============================  ======  =======================================

The top's group at the register port holds ``reg_clk`` flip-flops on the ``reg_clk``
tree and in chain 23, because ``u_reg_port`` runs on ``reg_clk`` alone. Every other
spare flip-flop is on ``clk``.

After the clock tree, ``flow/spare_leaves.tcl`` checks that each spare flip-flop sits
on a leaf net that clocks scan flip-flops only, with no clock gate, macro or partition
on it, and moves one that does not to the nearest such leaf of the same clock. A leaf
that also feeds clock gates is balanced for them, and a flip-flop taken from it as a
port register can fall outside sign-off's port-register window, which no change by
wires alone can mend. The scan chains are then ordered by leaf at every level, the
top's chains 20 to 23 included, so that the spares sit in their clock's chain next to
registers of the same leaf. ``make grade_1250-own`` reports each spare flip-flop's
clock arrival at SS and FF against that window (5% of the period, 40 ps for ``clk``)
and fails when one lies outside.

The base holds 154 spare cells in 11 groups in each slice, 130 in 9 groups in the
ring engine and 84 in 6 groups at the top, besides one tie cell a group. That is
about 1% of each level's final cells (16,074, 13,437 and 8,843 in run B8). The lane
error bits take 41 of the ring engine's 130 spares, so another change of that size
still fits, although it would find no ``BUFx4`` port buffer left.

.. table:: Utilization of the base, run B8 (section Utilization gives the method)

   ===============  ===========  ========================  =============
   level            cells        utilization with spares   G10, no spares
   ===============  ===========  ========================  =============
   ``mac_slice``    16,074       67.0%                     66.7%
   ``ring_engine``  13,437       67.2%                     66.4%
   ``gemv_tile``    8,843        77.0%                     77.0%
   flat             86,576       52.3%                     52.0%
   ===============  ===========  ========================  =============

.. table:: SLVT cells of the base (B8) beside G10's

   ===============  ======================  ======================
   level            base                    G10
   ===============  ======================  ======================
   ``mac_slice``    1,922 of 16,074, 12.0%  715 of 15,532, 4.6%
   ``ring_engine``  71 of 13,437, 0.5%      730 of 13,384, 5.5%
   ``gemv_tile``    1,257 of 8,843, 14.2%   1,085 of 9,210, 11.8%
   flat             9,016 of 86,576, 10.4%  4,675 of 84,722, 5.5%
   ===============  ======================  ======================

Every level stays under the 25% limit. The slice's input budget grew from 560 to
600 ps, which leaves its input cones 40 ps less, and the ring engine's output budgets
shrank by 30 to 60 ps, which leaves its output cones more. Whether those budgets
account for the whole change in SLVT share was not traced.

.. table:: Hold buffers of the base (B8) beside G10's, by path class
   (``make grade_1250-hold``)

   ==============================  ===============  ===============  ===============
   class                           ``ring_engine``  ``mac_slice``    ``gemv_tile``
   ==============================  ===============  ===============  ===============
   scan shift hops                 230 (435)        142 (115)        368 (408)
   ring-in ports                   434 (400)        none             none
   other input ports               125 (51)         277 (303)        668 (648)
   output ports                    none             none             127 (164)
   register-file or SRAM inputs    395 (545)        379 (447)        123 (98)
   register to register, at D      21 (85)          204 (44)         268 (39)
   all                             1,205 (1,516)    1,002 (909)      1,554 (1,357)
   ==============================  ===============  ===============  ===============

G10's figures are in parentheses. Ordering the top's chains by leaf cut its scan hops
across two clock nets from 406 to 59, but most of the top's buffered hops join
registers on one net (331 of 943), so its hop buffers fell only from 408 to 368. The
ring engine's register-file write chains still end up to 49.9 ps above their margin at
FF (54.7 ps in G10), and a slice's SRAM write chains up to 35.4 ps.

Base layout
~~~~~~~~~~~

The base is laid out by the grade's flow (section 1.25 GHz grade) with these
additions, each taken for a cause that a run of the base showed:

* Synthesis maps some small functions onto wider AO and OA cells with two inputs on
  one net, as an AO32 with A2 and A3 tied stands for an AO22. There are 407 in a slice,
  2,030 in the ring engine and 257 at the top. The layout tool's timer times two such
  inputs as switching together, which made release 1.1's tile model of ``wfill_valid``
  disagree with flat timing. The floorplan stage rewires each one
  (``flow/tied_inputs.tcl`` with ``scripts/tied_inputs.py``) to a smaller cell of the
  same function, holds a redundant pin at a constant through its own tie cell, or
  splits the cell in two. No final netlist of the base has one, and
  ``make grade_1250-own`` fails on any.
* The ring engine's result pins stand under the tile's result pins
  (``flow/pins/ring_result.txt``, written by ``scripts/ring_pin_targets.py`` from the
  tile's pins). The tile's first 23 result pins lie west of the ring engine, so those
  ring engine pins stand at its north-west corner, one pin pitch apart. The clock and
  the pins east of it keep their places.
* The partition budgets are taken again from the base's own flat delays by the
  grade's method (the Prawn-GEMV partition budgets, section 1.25 GHz grade), as the
  largest flat delay of a class over three layouts of the base plus 20 ps, because
  the top's share of a class moved by up to 60 ps between them.
* In a slice the strong clock buffers stand at least 3 um in from a row end at a
  macro. A row in an SRAM channel is fed by the straps on one side only, and three
  BUFx12f at such an end read 1.28% of drop, against the 1.25% limit.
* After the detailed route, the nets of any router violation lose their wires and are
  routed again, at most three times. A ring engine layout of the base stalled at 41
  violations on one register file's pin edge without it.

Lane error bits by wires and vias
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change adds the lane error bits of ``RING_PARITY`` (section Lane parity,
Registers) without a new cell. ``metal/lane_errors_eco.v`` holds its gates as a
netlist of spare cells whose ports are nets of the base, named by the register pin or
port they sit on. ``scripts/metal_patch.py`` maps each of its 41 cells onto the
nearest free spare of the same master and writes the edits, which only connect and
disconnect pins and create nets. It refuses a base net that the change would touch
when that net has wiring on V4 or above, because the router would route the net
again and remove those shapes. Three values of the base are only on such nets, so
the change takes them again: bits 1 and 2 of the write data through two of the rb
group's port buffers into spare flops, and lane 0's error through a spare flop on the
D net of its register. Lanes 1 to 3 are tapped beside their registers through spare
buffers, so that the long wires to the register block hang on the spares.

``flow/ring_engine_metal.tcl`` applies the edits to the base's routed database, checks
that no cell was added, removed, moved, flipped or given another master, and routes
the changed nets on M2 to M4 while every other net is held as special wiring, which
the router leaves alone. It checks the whole layout for rule violations, and
``scripts/metal_def_compare.py`` proves that the DEF differs from the base's only in
the changed nets and in nothing on V4 and above. ``scripts/metal_cones.py`` proves the
change's netlist equal to the synthesized netlist of its RTL, endpoint by endpoint,
and shows that only the cones of the ten registers that the RTL patch alters differ
from the base's, besides the three copies, each proved equal to its register.

.. table:: Configurations of the change

   ===========================  ===============  =========================================
   configuration                module           held to
   ===========================  ===============  =========================================
   ``ring_engine_1250_metal``   ``ring_engine``  the base's ring engine, by its
                                                 ``[frozen]`` table: base layers,
                                                 placement, clock tree, pins, pin order,
                                                 outline, and the wires and vias from V4
                                                 up
   ``gemv_tile_1250_metal``     ``gemv_tile``    the base's top and slices, the changed
                                                 ring engine's views
   ===========================  ===============  =========================================

M1 is not held, because each new or removed pin connection adds or removes a V1 via,
whose lower enclosure is drawn on M1 inside the cell's pin. ``scripts/mask_list.py``
compares the GDS of base and change layer by layer, for the ring engine and for the
merged tile, and the hand-off carries its list of the layers that differ. It is a
report, because sign-off's frozen table already holds the layers that must not
change.

Compact derivative
------------------

The compact derivative is the tile for chips with a smaller tile site. It has the
function, clock, pins and pin order of release 1.2's design with the lane error bits,
in an outline about 12% smaller, at 1.125 GHz. Its three configurations include the
released partition limits and the derivative's own top limits, which differ from the
released top's only in the goal on the die area (69,000 to 70,300 um2).

.. table:: Configurations of the compact derivative

   =======================  ===============  ===============================================
   configuration            module           limits
   =======================  ===============  ===============================================
   ``mac_slice_compact``    ``mac_slice``    the released slice's
   ``ring_engine_compact``  ``ring_engine``  the released ring engine's
   ``gemv_tile_compact``    ``gemv_tile``    the released top's, with the die-area goal
   =======================  ===============  ===============================================

Sources
~~~~~~~

The derivative's RTL is the released RTL with the lane parity patch (``eco/``) and the
lane error patch (``metal/``) applied to a copy, so the parity check and the lane error
bits of ``RING_PARITY`` are synthesized and placed by the full flow. The testbench is
the released one with both bench patches, and runs every test of the ECO design and
the ``lane_errors`` test at the released clock.

``make compact-sources`` builds the derivative's tree in ``build/compact``, as the grade
does: a copy of the sources with the four patches applied, in which each file named
``NAME_compact.EXT`` under ``constraints/``, ``flow/``, ``scripts/`` and ``tests/`` takes
the place of ``NAME.EXT``. The tree runs the grade's layout practices, copied into its
own files: scan chains ordered by clock leaf at every level, a hold repair that leaves
alone the ends that meet their margin, spare groups, and the rows kept 1.5 um off the
register files' pin edges. Nothing in ``rtl/``, ``eco/``, ``metal/`` or in the released
and grade files changes, so those designs rebuild as before.

Outline
~~~~~~~

.. table:: Outline of the compact derivative

   ==========================  ==================================================
   item                        figure
   ==========================  ==================================================
   cells, release 1.2 ECO      4 x 2,667 + 2,694 + 1,082 = 14,444 um2
   macros                      26,124 um2
   total                       40,568 um2
   core at 60%                 67,613 um2, which at 2:1 is 367.7 x 183.9 um
   core as placed              367.74 x 185.22 um (6,810 sites by 686 rows),
                               59.6%
   die                         373.14 x 187.92 um (70,121 um2), with the released
                               margins of 2.70 um west and east and 1.35 um north
                               and south
   ==========================  ==================================================

The core is 5 rows taller than 2:1 asks for. The extra 1.35 um goes to the slices, and
it puts the band's floor on the ring engine's 2.16 um grid with the released split
above the slices: a strip of 6.75 um, the band of ``u_ring`` (48.06 um with its
margins) and a channel of 8.10 um. The die keeps 179 um2 below the goal's top.

Arrangement
~~~~~~~~~~~

The arrangement is the released one, shrunk where the room is:

* ``u_ring`` keeps its released floorplan, pins and clock tree plan (149.58 x 47.52 um
  core) at the centre of the band, under the ring and result pins, with its result pins
  under the tile's. The 5-cycle loop budget and its bank reads stay where they were
  released.
* The top regions beside it narrow from about 121 to 109 um. The activation SRAMs stand
  at the east end of the west region, level with the band's floor, as released.
* The four slices stand along the south edge, each 86.94 x 122.31 um, with channels of
  4.6 to 5.1 um between them (their origins sit on the 0.432 um grid) and 2.5 to 2.7 um
  at the ends.
* The fill broadcast splits west and east from the fill stage at the centre of the
  strip, as released.

The west and east cuts under ``u_ring`` keep the released channel, so they keep its
tracks. Run R27 routed 381 nets across the west cut on 463 free tracks. The derivative's
estimate at placement (run C1, ``5_congestion.rpt``) counts 386 nets on 504 tracks of
M2, M4 and M6 there (77%), and 345 at the east cut (68%). Its global route has no
overflow, and on the routed top of run C7 371 nets cross the west cut on its 463 free
tracks (80%).

Anchors to the centre
~~~~~~~~~~~~~~~~~~~~~

Every north pin keeps its released offset from ``clk``, which stands on the M5 track
nearest the middle of the edge: 186.588 um against the released 198.732 um, 253 tracks
west. The pin rule skips places under the top's M5 straps and beside the ring engine's
edges, so those keep their released offsets from ``clk`` too. The top's M5 and M7
straps start 1.356 um from the west core edge instead of 2.7 um, and the ring engine's
origin stands at 111.408 um, its released place less the shift of ``clk``. The shift is
a whole number of M5 tracks, so the ring engine's north pins stay on the top's tracks.
``flow/gemv_tile_setup_compact.tcl`` works out both anchors from the released outline.
The M7 straps that the partitions' own grids lay count from each partition's origin,
as released. ``make compact-pins`` holds every pin to the released top's (section
Compact derivative of the Prawn-GEMV pin order).

Slice floorplan
~~~~~~~~~~~~~~~

The slice keeps its released arrangement: four 84 um SRAMs along the south, their pins
facing two logic channels, and the MAC area above them. At 86.94 x 122.31 um the core
is 86.508 x 121.77 um (1,602 sites by 451 rows). The channels narrow from 12.84 to
9.81 um, and the MAC area from 48.6 to 37.2 um of height.

The placement density of each region must stay at or below 70%. The budget was set on
paper from the grade's base (run B8), whose slice placed 1,504 um2 of cells in the MAC
area and 499 and 549 um2 in its two channels:

.. table:: Density budget of the slice, on paper and at placement

   ============  =========  ===============  ===============  ===================
   region        rows       B8's cells       paper            placed, run C1
   ============  =========  ===============  ===============  ===================
   MAC area      3,186 um2  1,504 um2        52%              1,597 um2, 50.1%
   west channel  636 um2    499 um2          70%, 54 um2      371 um2, 58.3%
                                             moved up
   east channel  636 um2    549 um2          70%, 104 um2     408 um2, 64.1%
                                             moved up
   ============  =========  ===============  ===============  ===================

The rows are those that the floorplan leaves: a channel's rows are 7.72 um wide
between the halos. On paper the channels fill to 70% and the rest of their cells move
up into the MAC area, which then reads 52%, well inside the budget. The first
placement put fewer cells in the channels than that and confirmed the figures. The plan's
levers were not needed: the band keeps its height, no capture register moves, and the
gaps between the slices stay. ``make compact-layout`` draws the density map of every
slice placement (``scripts/density_map.py``), fails it when a region exceeds 70%, and
draws the congestion map of the slice's global route (``flow/partition_congestion.tcl``).

The slice's M6 supply straps start 1.35 um above its core floor instead of 5.4 um.
With the released offset the top 9 um of the MAC area hung on one strap pair, and the
first sign-off run (C1) read 1.30% of drop on VDD and 1.43% on VSS there.

Budgets and the top's hold on them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition budgets come from the derivative's own flat delays (the Prawn-GEMV
partition budgets, section Compact derivative). The slices' ``part_*`` outputs and the
ring engine's ``part_*`` inputs are the two ends of one path, so their budgets split
that path's slack between the two sides instead of each holding the far side's real
delay. The top's layout holds every partition pin to its budget at each stage after
the clock tree, and ``make compact-layout`` runs the flat budget check after every top
layout.

Hold chains
~~~~~~~~~~~

A hold chain on a net to two macros serves both loads, and the routed wires add hold
slack of their own, so in run C4 the slices' SRAM write inputs ended up to 55 ps and
the ring engine's register-file write inputs up to 53 ps above their margin at FF. On
the routed layout of each partition, after the first detailed route and again after
the routed hold repair, ``flow/hold_taps.tcl`` moves every load at the end of a hold
chain up the chain, onto the net in front of the buffers that it does not need, as far
as its hold slack at each corner, less the delay that it skips there, keeps the routed
margin and 4 ps. Buffers left without a load are removed and the touched nets routed
again. Nothing is added, so setup only gains.

.. table:: Hold buffers of the compact derivative (run C7) beside release 1.0's (A1) and
   the grade's base (B8), by path class (``make compact-hold``)

   ==============================  ===================  ===================  ===================
   class                           ``ring_engine``      ``mac_slice``        ``gemv_tile``
   ==============================  ===================  ===================  ===================
   scan shift hops                 299                  113                  384
   ring-in ports                   434                  none                 none
   other input ports               145                  198                  673
   output ports                    none                 none                 none
   register-file or SRAM inputs    619                  463                  162
   register to register, at D      42                   33                   17
   all, C7                         1,539                807                  1,236
   all, B8                         1,205                1,002                1,554
   all, A1                         4,905                3,166                2,111
   aim                             fewer than 2,453     fewer than 1,583     fewer than 1,554
   ==============================  ===================  ===================  ===================

Every level meets its aim. The slice has fewer hold buffers than the base, in part
because the chain taps removed 110 of them in C7. The ring engine has more: 434 at the ring-in
ports, as in the base, and 619 at the register files, where the taps removed 285. The
ring-in ports' buffers come from the ring engine's own margin (13 ps) against inputs
whose budget minimum is 0, so each of the 150 ring-in pins takes about three. The top's
input ports keep 673, of which 496 on the fill data, because the fill and activation
port registers stay at the mean clock arrival: an early clock on them would take the
same delay from their fan-out, the activation SRAMs' write data and the fill scan
hops, which already needed buffers at the mean. No input-port register is clocked early
at any level. The top's output ports need none, since the ring engine's outputs are
held to their budget on the view's own early arcs.

Utilization and spares
~~~~~~~~~~~~~~~~~~~~~~

.. table:: Cell area, utilization and SLVT share of the compact derivative (run C7)
   beside the released ECO design (release 1.2's run R34)

   ===============  =======================  ============  ===============================
   level            cell area, C7 (ECO)      utilization   SLVT cells, C7
   ===============  =======================  ============  ===============================
   ``mac_slice``    2,526 um2 (2,667 um2)    77.8%         160 of 15,597, 1.0%
   ``ring_engine``  2,511 um2 (2,694 um2)    67.8%         64 of 13,798, 0.5%
   ``gemv_tile``    1,020 um2 (1,082 um2)    76.7%         1,787 of 8,728, 20.5%
   flat             13,635 um2 (14,444 um2)  58.9%         2,491 of 84,914, 2.9%
   ===============  =======================  ============  ===============================

A level's utilization counts its cells, taps and macros, with the partitions as
macros at the top, over its core (section Utilization). The flat figure counts every
cell and macro of the tile over the top's core. The top's SLVT share, 20.5%, is higher
than the grade base's 14.2% and stays under the 25% limit. Which of the top's repairs
chose those cells was not traced.

The spare groups are those of release 1.2's base, placed by the same queries: 154 cells
in 11 groups in each slice, 134 in 9 groups in the ring engine and 84 in 6 groups at
the top, besides one tie cell a group. The ring engine's group at its ``rb_`` pins holds
eight ``BUFx4`` port buffers instead of four (``flow/spares_compact.tcl``), because
release 1.2's change used all four.

References
----------

* DRAGON: A 28nm 5.12ms-response and 42.83token/s Digital CIM-based Multi-Phase
  Accelerator for Hybrid-Intensive Retrieval-Augmented Generation.
* rDXE, a scalable ring-based decoder execution engine for edge sub-billion-parameter
  language model inference in 16 nm FinFET (conference talk).
