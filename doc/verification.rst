Verification
============

The tile is verified at its ports. A reference model in Python computes every flit
that the tile should send, and a self-checking testbench of ``gemv_tile`` plays all of
the tile's neighbours and compares what it sees against the model. The testbench was
written from the Prawn-GEMV interface and the Prawn-GEMV specification, not from the
RTL.

Reference model
---------------

The model in ``model/gemv.py`` holds the arithmetic, the chunk map and the ring:

* The slice multiply-accumulate takes INT8 weights and activations and accumulates
  into INT32 with two's-complement wrap. Columns from ``MAC_COLUMNS`` to 15 give 0.
* Pass ``p`` of an operation uses weight set ``p / BATCH`` and token ``p % BATCH``,
  and its partials form words ``(p % 8) x 16`` to ``(p % 8) x 16 + 15`` of local
  chunk ``p / 8``, one column to a word and one slice to a lane.
* The reduce-scatter runs over all 8 ranks. Local chunk ``k`` of rank ``r`` is chunk
  ``(r - 1 - k) mod 8``. At hop ``k`` rank ``r`` sends its local chunk 0 unchanged, or
  for ``k`` from 1 to 6 the sum of the upstream flit and its local chunk ``k``. Its
  local chunk 7 plus the upstream hop 6 is the reduced chunk ``r``.

Weights and activations come from a 32-bit xorshift generator (``x ^= x << 13``,
``x ^= x >> 17``, ``x ^= x << 5``), which the testbench repeats bit for bit. Every
operation of every rank has its own weight seed and activation seed. A stream starts
with the state after its seed, and each new state is one 32-bit word:

* A weight-fill beat is 8 successive words, word ``i`` in bits ``32i + 31 : 32i``. The
  beats of an operation follow the order of the Prawn-GEMV interface, section Weight
  fill and activation.
* An activation beat is 2 successive words, the first in bits 31:0.

You regenerate the case files and check the model with:

.. code-block:: sh

   python3 model/make_cases.py          # writes tests/cases/
   python3 model/make_cases.py --check  # fails if tests/cases/ is out of date
   python3 -m model.selftest            # hand-computed MAC, chunk map and ring examples

``make_cases.py`` reads ``MAC_COLUMNS`` from ``rtl/gemv_pkg.sv``, so you must
regenerate the cases whenever that value changes. The testbench refuses cases made
for another column count.

Case files
~~~~~~~~~~

Each case is four files in ``tests/cases/``, read with ``$readmemh``. Only the seeds
of the tile's own rank are in them, because the other ranks reach the tile only
through the upstream flits.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - contents
   * - ``NAME.params.hex``
     - 32-bit word
     - words 0 to 7: format (1), rank, ``MAC_COLUMNS``, operations, then 8 words for
       each operation: pass words, batch, weight seed, activation seed, the values
       written to ``PASS_WORDS`` and ``BATCH``, tag, 0
   * - ``NAME.ring_in.hex``
     - upstream flit
     - header in bits 147:128 and data in 127:0, 896 flits for each operation
   * - ``NAME.ring_out.hex``
     - expected ring-out flit
     - as above
   * - ``NAME.result.hex``
     - expected result flit
     - 128 bits, 128 flits for each operation

.. list-table::
   :header-rows: 1

   * - case
     - rank
     - operations
   * - ``workload``
     - 3
     - 3 at 256 words and batch 4
   * - ``short``
     - 6
     - 4 at 16 words and batch 4
   * - ``mixed``
     - 0
     - 16 words at batch 1, 32 words at batch 2 (written as 40), 32 words at batch 8,
       and 16 words at batch 4 (written as 5 and 3)

The testbench replaces the tag field of every flit with the tag that the tile gives
the operation, so that it can run a case's operations again after a reset.

Testbench
---------

``tb/gemv_tile_tb.sv`` instantiates the tile as ``dut`` and acts as:

* the host on the register port, on ``reg_clk`` at 4.0 ns with a phase of its own,
* the NoC router on weight fill, activation and result, which is not reset with the
  core,
* and the link controller of the upstream rank on ring in and of the downstream rank on
  ring out, both reset with ``rst_n``.

``clk`` runs at the period given by ``+period_ns`` (0.8889 ns by default). The
testbench drives the core inputs 0.1 ns after each ``clk`` edge and samples the
outputs at the same moment. The host raises ``reg_req`` 0.2 ns after a ``reg_clk``
edge with the inverse of the intended write enable, address and data, and settles them
only 1.9 ns after the edge, late in their 2.0 ns budget. It raises the next request in
the ``reg_clk`` cycle in which it first sees ``reg_ack`` low. The link controllers are
registered: a credit seen in one cycle is used in the next, and a flit taken in one
cycle is credited in the next at the earliest.

You build and run every run, or the runs that you name, with:

.. code-block:: sh

   tb/run_bench.sh
   tb/run_bench.sh "+test=core_reset +seed=6"

The build and the logs go to ``build/bench/``. Each run prints its progress and ends
with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run after 250 us of
simulated time. The nine runs of a single tile that the design descriptions list take
about 13 s of simulation together, well inside the 40 s that the sign-off bench check
allows. The ``link_rate`` run is a tenth single-tile run, which the script runs but the
design descriptions do not list. The ``ring_rate`` and ``ring_link`` runs simulate a
ring of eight more tiles. The testbench holds those tiles only when it is built with
``RING_TILES`` defined. Whenever you name a ``ring_rate`` or ``ring_link`` run, the
script makes that build apart from the single-tile one and runs the ring runs in it,
because the idle ring's clock gates would slow every other run about tenfold. Any
other build holds the tile once, as ``dut``, and a ring run fails in it at once. The
testbench never reads a signal inside ``dut``, so that the same file builds on the
netlists. ``BENCH_OUT`` moves the builds and the logs to another folder.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - ring out
     - Every flit equals the model's next flit (header with reserved bits 0, and data),
       in order. No flit is sent without a credit.
   * - ring in
     - The tile never returns more credits than the 8 that the upstream rank holds.
       After each reset it returns exactly 8 initial credits in cycles 16 to 23 after
       ``rst_n`` rises (14 to 21 in test mode, one cycle of tolerance each way), and the
       upstream rank holds 8 at cycle 32.
   * - result
     - Every flit equals the model's next flit, in order. ``res_valid`` is never high
       unless ``res_ready`` was high two cycles earlier.
   * - weight fill, activation
     - ``wfill_ready`` and ``act_ready`` stay low until the host has written the arm
       bit, although the router offers beats from the first cycle.
   * - all core ports
     - From the fourth cycle of a core reset until its release, ``ring_in_credit``,
       ``ring_out_valid``, ``res_valid``, ``wfill_ready`` and ``act_ready`` are low.
       The core may still run for 3 cycles after ``rst_n`` falls, so the testbench
       takes no result flit and judges no ready in those cycles, even when a short
       pulse has already ended.
   * - register port
     - ``reg_ack`` rises only for a request, within 64 ``reg_clk`` cycles of it while
       the core is out of reset, and falls after ``reg_req`` falls. ``reg_rdata`` is 0
       after a write. ``reg_ack`` never rises once the core has been in reset for
       4 ``clk`` and 3 ``reg_clk`` cycles, and is low from the second ``reg_clk`` edge
       of a register reset (the fourth at power-up, from a random state).
   * - idle state
     - After the operations the tile holds 8 ring-out credits and no buffered flit.
       ``OPS`` reads 0, ``STATUS`` shows the tile idle with the count of finished
       operations, ``RING_CHUNKS`` counts 8 for each operation and ``RING_DROPS``
       equals the flits that the testbench corrupted.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - plusargs
     - case
     - what the run does and checks
     - design-review findings
   * - ``+test=workload``
     - workload
     - Three operations at batch 4 and 256-word passes, with a gap-free fill, eager
       upstream flits, prompt credits and ``res_ready`` high. Prints the figures.
     - weight fill has no slack at batch 4
   * - ``+test=regs +seed=2``
     - short
     - Reset values, unmapped and reserved addresses (with each address bit from 5 to
       15 set in turn, so that a decoder that ignores one aliases a register),
       read-only registers, field widths, ignored address bits 1:0, arm bits. ``STATUS.busy`` during an
       operation. Eight flits waiting in the buffer before their operation starts.
       A write of 3 to ``OPS`` swept over 10 offsets around an operation start
       (``OPS`` must read 2 or 3). A ``RING_STATUS.drop`` clear swept over 24 offsets
       around a drop (the bit may end either way, but must stay set when the drop
       comes last). Every access has the late address.
     - Register data not settled when the core acts. Early flits dropped.
   * - ``+test=ring_errors +seed=3``
     - short
     - ``RING_TAG`` written to 6, so that the tags wrap. Twenty-three corrupted flits:
       a stale tag before the first flit, wrong index, chunk and hop, a repeat of the
       previous flit, the last flit of the previous operation, a flit from the next
       hop, three in a row, and one or two ahead of hops 4, 5 and 6 of the last three
       operations. Random reserved header bits on every good flit. Flits arrive before
       their chunk exists. From the second operation on, half of the fill cycles are
       gaps, so the local chunks finish late and the first flit of every hop waits
       at the head of the buffer. Because the drops shift the buffer's write pointer,
       the waiting flits of hops 4 to 6 sit in six of the eight entries. Ring stalls
       and random credit delays during partial bursts. Then 65,516 more drops to
       saturate ``RING_DROPS``.
     - Upstream flit added to an unwritten local word. Early flits dropped.
   * - ``+test=backpressure +seed=4``
     - short
     - Ring-out credits withheld for 800 cycles from flit 40 of the second
       operation's first chunk. That chunk and the next three then hold the four banks,
       so the tile must take every upstream flit of hops 0 to 2 and none of hop 3, and
       ``RING_STATUS`` must show the credits that the tile holds. Then, to the end of
       the third operation, ``res_ready`` random at 50%, random upstream gaps and credit
       delays, and six stalls of ring in inside chunks.
     - Result backpressure after the wait point. Slices overrun four full banks.
       Write-back meets a local write.
   * - ``+test=lockstep +seed=5``
     - short
     - All ranks in lockstep. The upstream rank sends its flit ``n`` only after the
       tile has sent its own flit ``n``, and the downstream rank returns a credit one
       cycle after each credit of the tile, its own initial credits included, so the
       neighbours behave as copies of the tile.
     - Ring deadlock when every output is busy. Newer sums overtake an older chunk.
   * - ``+test=core_reset +seed=6``
     - short
     - Three core resets alone in traffic: in mid-operation during partial hand-off
       with both ends released together, during the result chunk with the link
       controllers released 8 cycles late and their initial credits from cycle 23, and
       during weight fill before an operation starts, released 3 cycles late. After
       each, the reset values, streams unready until armed, and correct results of
       the operations run again. A register request raised during the reset completes
       after it, and one raised in the first ``reg_clk`` cycle after the release is
       served. Then 16 pulses of ``rst_n`` of 0.4 ns, at 16 successive cycles after
       the fifth ring-out flit of an operation, so that one falls at every point of a
       pass while the slices hand off partials. After each the tile must send no flit
       until the next operation and must return its 8 initial credits, and an
       operation run after the last pulse must be correct. Then both resets in test
       mode. The core leaves reset 4 cycles after ``rst_n`` rises, of which the
       synchronizer takes 2, so with the synchronizers bypassed the initial credits
       must come 2 cycles early. Last, still in test mode, 16 pulses of one period,
       each across one rising edge, at the same 16 points of a pass: with the
       synchronizer bypassed each holds the core in reset for one cycle, and the same
       checks follow.
     - Core reset alone breaks ring credits. Streams lose alignment. Clock gating
       blocks the reset. Initial credits lost on a skewed release.
   * - ``+test=reg_reset +seed=7``
     - short
     - Register resets at 1 to 8 ``reg_clk`` cycles into an access during traffic, each
       followed by a read of ``ID`` raised with the release. A write of 1 to ``OPS``
       cut by a register reset just before its acknowledge: exactly one operation must
       run. Twelve ``reg_rst_n`` pulses of 1.5 ns, each cutting a read of ``COLUMNS``
       that waited through a core reset, with the core released at 12 successive
       ``clk`` cycles against the pulse. The core side then takes the read before, as
       or after the register side resets, and the read of ``ID`` raised next must
       return ``ID``. Both resets together, released in either order.
     - none
   * - ``+test=params +seed=8``
     - mixed
     - Batches 1, 2, 4 and 8, passes of 16 and 32 words, and the values 40, 5 and 3
       written to ``PASS_WORDS`` and ``BATCH``, each operation after the last one has
       finished.
     - Short passes overrun the hand-off (16 words in every run but the workload).
       Columns below 16 mix tokens (every run checks the partial stream at the
       synthesized ``MAC_COLUMNS``)
   * - ``+test=chunk_rate +seed=11``
     - short
     - Sixteen operations at batch 4 and 16-word passes, the four of the case in turn,
       with a gap-free fill and activation stream, upstream flits one cycle after each
       credit, ring-out credits one cycle after each flit and ``res_ready`` high. The
       ring settles one chunk behind the slices in the first two operations. From the
       third on, every operation must send its seven ring-out chunks in 896 consecutive
       cycles, hop ``k + 1`` from the cycle after the last flit of hop ``k``, and its
       128 result flits in consecutive cycles, and the next operation must send its
       first flit 129 cycles after the last flit of hop 6. The interface gives no
       latency from the ring to the result pins, so this last rule checks that the
       reduced chunk takes exactly its 128 issue cycles between the two. Operations
       then start exactly ``64 x PASS_WORDS`` = 1,024 cycles apart. Prints
       ``FIGURE ring_out_boundary_idle_cycles`` (the most idle ring-out cycles at a
       chunk boundary, the reduced chunk's 128 cycles counted as busy),
       ``FIGURE operation_period_cycles`` (the longest interval between first
       ring-out flits) and ``FIGURE macs_per_cycle_16_words``, all from the third
       operation on.
     - Ring out idles 3 cycles at every chunk boundary when the head bank frees only
       after its last word has left the bank read (1,048-cycle operations, 125.1 MACs
       per cycle at 16-word passes).
   * - ``+test=ring_rate +seed=12``, ``+test=ring_rate +seed=13 +stream_skew=600``
     - short
     - Eight tiles of the testbench's own form a ring, ranks 0 to 7, while ``dut`` stays
       idle. Each rank's ring-out port drives the next rank's ring-in port directly, with
       the even parity of each lane on ``ring_in_hdr[19:16]``, and each
       ``ring_in_credit`` drives the upstream rank's ``ring_out_credit``, so that a rank
       sends a flit 5 cycles after the credit pulse that allows it. The ranks leave core
       reset up to 3 cycles apart. Before any starts, every rank gets its ``RING_RANK``,
       one ``RING_TAG``, 16-word passes, batch 4 and 16 operations, and then ``CTRL``
       with run and both arm bits. Every rank has weight and activation seeds of its own
       for each operation (rank 6 those of the case, against which the testbench checks
       its own sums first). The streams are offered gap-free from their first beat to
       their last, at once or, with ``+stream_skew=600``, from a seeded offset of up to
       600 cycles for each rank, and ``res_ready`` stays high. Every ring-out flit of
       every rank, header and data, and every result flit must equal the sums that the
       testbench forms from all eight ranks' streams. At the end every rank must be idle
       with 128 chunks sent and no drop, and must read 0 at 0x10F0 and 0x10F4, which in
       the ECO design shows that every parity bit was right. From the fifth operation on,
       every rank must send each ring-out chunk in 128 consecutive cycles, hop ``k + 1``
       from the cycle after the last flit of hop ``k``, its first result flit 2 cycles
       after the last flit of hop 6 (one issue cycle, and the result port register behind
       the result FIFO), its 128 result flits in consecutive cycles, and the next
       operation's first ring-out flit 129 cycles after the last flit of hop 6.
       Operations then start exactly ``64 x PASS_WORDS`` = 1,024 cycles apart at every
       rank. The first four operations are not judged, because the ring settles in them:
       the first waits for the rank whose streams start last, and the ranks find their
       phases in the next ones.
     - Ring stalls with every output busy, here with eight tiles
   * - ``+test=link_rate +seed=20``
     - short
     - Six operations at batch 4 and 16-word passes, the four of the case in turn, with a
       gap-free fill and activation stream and ``res_ready`` high. The upstream link
       controller holds the flits of every hop from the start and sends each flit exactly
       6 cycles after the credit pulse that allows it, the longest wait at which the
       interface still keeps one flit per cycle. Only the first 8 flits, which use the
       credits of the reset, leave as soon as the tile is configured. The downstream link
       controller returns each credit 1 or 2 cycles after its flit, drawn for each flit
       from the seed. Credits leave in order and never two in one pulse, so a credit drawn
       at 1 cycle behind one drawn at 2 also comes 2 cycles after its flit. In every
       operation, the first included, each ring-out chunk of hops 0 to 6 and the result
       chunk must take 128 consecutive cycles. Because flits of every hop are on offer, a
       ring-out cycle inside a chunk that idles while the head has a finished word and a
       credit shows as a longer chunk, and the run judges that rule by the chunk times
       alone. A failing chunk is reported with the flits that it sent before its longest
       idle stretch and the length of that stretch.
     - Sends of the head chunk that yield a read port to the adds of the same chunk, or
       wait for write-backs that trail them. On release 1.5's RTL local chunk 1 of the
       second operation sent 5 flits, idled 119 cycles and sent the other 123 (247
       cycles).
   * - ``+test=ring_link +seed=14 +channel_delay=0``, seeds 15 to 18 with
       ``+channel_delay=`` 2, 4, 8 and 24, and ``+test=ring_link +seed=19
       +channel_delay=24 +stream_skew=600``
     - short
     - The ring of ``ring_rate``, with the same reset, configuration, streams and flit
       checks, but each link from rank ``r`` to rank ``r + 1`` passes through a sending
       controller, a channel of ``D`` cycles (``+channel_delay=D``) and a receiving
       controller. The sending controller has 8 entries. It gives rank ``r`` 8 initial
       credit pulses, one a cycle, from cycle 16 after the last rank's ``rst_n`` rises. It
       passes each flit into the channel in the cycle after the flit and returns that
       entry's credit in the same cycle, one pulse for each flit. The channel delays every
       flit by ``D`` cycles. It holds credits of its own for a receiving buffer of
       ``2D + 16`` entries and gets each back ``D`` cycles after a flit leaves that buffer.
       The receiving controller counts the credit pulses of rank ``r + 1`` from its reset.
       It sends its oldest flit to rank ``r + 1`` in the cycle after the pulse that allows
       it, or in the cycle in which the flit arrives if a credit is already counted, with
       the even parity of each lane on ``ring_in_hdr[19:16]``. From the fifth operation
       on, as in ``ring_rate``, every rank must send each ring-out chunk in 128
       consecutive cycles and start its operations 1,024 cycles apart. Its ring engine
       must also issue a word in every cycle in which the head chunk is a ring-out chunk
       with a finished word that is not yet sent and a ring-out credit. For this check the
       testbench reads the head's send state (``sent`` and ``sendable`` of
       ``u_ring.u_control``) and the credit count (``u_ring.out_credits``) of each ring
       tile, in one place, so that a renamed signal stops the build.
     - Sends of the head that yield a read port to the adds of the chunk's last words,
       which grow with the link delay. On release 1.5's RTL, whose five early words
       covered at most one added cycle, operations started 1,024, 1,038, 1,052, 1,080
       and 1,192 cycles apart at ``D`` of 0, 2, 4, 8 and 24, and with skewed streams at
       ``D`` 24 from 1,096 to 1,216 cycles apart.

Figures
~~~~~~~

The workload run prints these lines. The steady-state window runs from the first
ring-out flit of the second operation to that of the third, so it holds one whole
operation after the first weight set has been filled.

.. list-table::
   :header-rows: 1

   * - line
     - how it is measured
   * - ``FIGURE macs_per_cycle X``
     - ``64 x PASS_WORDS x 2 x MAC_COLUMNS x 4`` MACs for each operation in the window,
       divided by the window's cycles
   * - ``FIGURE mac_columns N``
     - read from ``COLUMNS``
   * - ``FIGURE batch_tokens N``
     - read from ``BATCH``
   * - ``FIGURE ring_in_flits_per_cycle X``
     - for each upstream chunk (hops 0 to 6) of the second and third operations, 128
       divided by the cycles from its first to its last credit returned, taking the
       lowest of these
   * - ``FIGURE ring_out_flits_per_cycle X``
     - for each ring-out chunk of hops 1 to 6 of the same operations, 128 divided by
       the cycles from its first to its last flit, taking the lowest of these

Hop 0 is left out of the ring-out figure, because the tile sends its first chunk as
the slices write it, at 16 flits a pass. These figures measure within a chunk, so a
gap between chunks does not show in them.

The ``chunk_rate`` run prints three lines of its own, measured from the third of its
sixteen operations on, at 16-word passes.

.. list-table::
   :header-rows: 1

   * - line
     - how it is measured
   * - ``FIGURE ring_out_boundary_idle_cycles N``
     - the most cycles without a ring-out flit between the last flit of one chunk and
       the first of the next, with the reduced chunk's 128 cycles counted as busy
   * - ``FIGURE operation_period_cycles N``
     - the longest interval between the first ring-out flits of two operations
   * - ``FIGURE macs_per_cycle_16_words X``
     - ``64 x PASS_WORDS x 2 x MAC_COLUMNS x 4`` MACs for each operation from the
       third to the second last, divided by the cycles from the third operation's first
       ring-out flit to the last one's

The ``ring_rate`` runs print a line for each rank and three figures, each the worst
over the eight ranks, measured from the fifth of the sixteen operations on.

.. list-table::
   :header-rows: 1

   * - line
     - how it is measured
   * - ``FIGURE ring_rate_operation_period_cycles N``
     - the longest interval between the first ring-out flits of two operations
   * - ``FIGURE ring_rate_boundary_idle_cycles N``
     - the most idle cycles at a chunk boundary: between two ring-out chunks, between
       hop 6 and the first result flit beyond the 2 cycles that the result port takes,
       and between the reduced chunk's 128 issue cycles and the next operation
   * - ``FIGURE ring_rate_macs_per_cycle_16_words X``
     - ``64 x PASS_WORDS x 2 x MAC_COLUMNS x 4`` MACs for each operation from the
       fifth to the second last, divided by the cycles from the fifth operation's first
       ring-out flit to the last one's, at the slowest rank

The ``link_rate`` run prints a line for each operation with the cycles of each chunk, and
two figures over all six operations.

.. list-table::
   :header-rows: 1

   * - line
     - how it is measured
   * - ``FIGURE link_rate_chunk_cycles N``
     - the most cycles from the first to the last flit of a ring-out or result chunk
   * - ``FIGURE link_rate_operation_period_cycles N``
     - the longest interval between the first ring-out flits of two operations

The ``ring_link`` runs print a line for each link and for each rank, and four figures,
each the worst over the eight ranks, measured from the fifth of the sixteen operations
on. ``D`` in each name is the channel delay. The line of a link gives the most flits that
its receiving buffer held and the cycles in which the channel's credits held a flit back.

.. list-table::
   :header-rows: 1

   * - line
     - how it is measured
   * - ``FIGURE ring_link_delay_D_operation_period_cycles N``
     - the longest interval between the first ring-out flits of two operations
   * - ``FIGURE ring_link_delay_D_chunk_cycles N``
     - the most cycles from the first to the last flit of a ring-out chunk
   * - ``FIGURE ring_link_delay_D_lost_issue_cycles N``
     - the cycles in which the head chunk held a finished word and a ring-out credit and
       issued no word
   * - ``FIGURE ring_link_delay_D_macs_per_cycle_16_words X``
     - as for ``ring_rate``

What is not checked
~~~~~~~~~~~~~~~~~~~

* The register races cannot be aimed at one cycle from the ports. The sweeps check
  that every outcome is a legal one and print how often each order was seen, but a
  same-cycle rule that picks the wrong winner looks like the two events one cycle
  apart.
* The initial ring-in credits are accepted one cycle early or late, because the count
  of cycles after an asynchronous ``rst_n`` rise depends on where the edge falls.
* ``PASS_WORDS`` and ``BATCH`` are read back only after legal writes. The interface
  does not say whether an illegal value reads back as written or as taken.
* ``PASS_WORDS`` and ``BATCH`` are changed only while the tile is idle and before
  any beat of the next operation is offered.
* ``RING_CHUNKS`` is not run to its wrap, which needs 65,536 chunks.
* A write to ``RING_RANK`` or ``RING_TAG`` during an operation is not tried.
* ``scan_en`` and the scan chains stay at 0, and ``test_mode`` is raised only around
  one reset. Scan has its own shift simulation.
* No legal operation wraps an INT32, so the wrap is checked only in the model's
  self-test.
* The link controllers never leave reset before ``rst_n`` rises, because they are
  reset by it. Their release is skewed later only, by up to 8 cycles.
* Lockstep is modelled by mirroring the tile's own timing. It does not model eight
  ranks that drift apart.
* The ``ring_rate`` runs drive every rank from one clock, wire the links with no
  delay, hold ``res_ready`` high and reset no rank while the ring runs. The 2 cycles
  from hop 6 to the result port come from the add pipeline in the specification, as
  the interface gives no latency to the result pins.
* The ``ring_link`` runs give every link the same delay, and their channels never lose,
  reorder or corrupt a flit. While the ring settles, a rank's first chunk waits for the
  next rank's local chunk, its receiving buffer fills and the channel's credits hold
  flits back. The line of each link shows whether they also did so from the fifth
  operation on, which no run did before the mend. The runs do not judge the result
  chunk's own timing, and a cycle lost there shows only in the operation period.
* The head check of the ``ring_link`` runs depends on the ring engine's signal names.
  ``link_rate`` cannot look inside ``dut`` and judges the same rule through chunk times,
  so an idle cycle between two chunks passes there.
* ``ring_out_hdr`` and ``ring_out_data`` are judged only in cycles with
  ``ring_out_valid`` high, and ``res_data`` only with ``res_valid`` high. The
  interface gives the ring-out pins no value in other cycles. ``res_data`` holds the
  last result flit between flits in the RTL, but the interface does not state it and
  no surviving mutant changes it.
* The frozen testbench does not cover the even parity of the late change. The ECO
  testbench does (section Lane parity ECO below).

Mutants
~~~~~~~

The sign-off mutant check draws its mutants from the RTL of each level. Three former
survivors are caught by the runs above. Mutant 92 of ``gemv_tile`` (``weight_valid``
of a slice set in every cycle out of reset) and mutant 6 of ``mac_slice``
(``cmd_valid_q`` stuck at 1) start a hand-off of stale partials after a short core
reset, which the short pulses of ``core_reset`` show as ring-out flits with no
operation. Mutant 11 of ``ring_engine`` breaks the header compare of one buffer entry
at hops 4 to 6 for a flit that waits at the head, which the fill gaps of
``ring_errors`` bring about.

Surviving mutants
~~~~~~~~~~~~~~~~~

Mutant 90 of ``gemv_tile`` (``partial_load`` of slice 0 without its reset) survived
until ``core_reset`` gained its one-cycle resets in test mode: a functional core reset
lasts at least two cycles, and in the second the reset of the beat counter overrides
the load. Run R26 catches it. The survivors below change nothing that the tile's ports
define. Two of them, ``ring_engine`` 93 and 109, change data pins only in cycles in
which the Prawn-GEMV interface gives those pins no value. They stay as weaknesses of
the bench and are not counted as covered. Mutant numbers follow the RTL of each
configuration, and the ring engine's are those of the macro-pair RTL (run S8).

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - why no check at the ports catches it
   * - ``gemv_tile`` 23
     - ``ce_in`` of ``u_act_buffer.u_abuf1`` stuck at 1
     - The buffer then reads in every cycle. Its read address moves only with a read
       command, so an extra read while a word is in use returns that word again. The
       output changes only after the last command that uses the word has taken its
       activations, or while the buffer is idle and takes the next batch, and the next
       command that issues reads the word that it needs.
   * - ``gemv_tile`` 104, ``mac_slice`` 106
     - accumulator clock gate of one column always enabled
     - The accumulator also loads in cycles without a product. The sequencer stalls
       only where a weight set begins, which is a pass start, so such a cycle falls
       between passes. The output register has taken the sum by then, and the first
       command of the next pass restarts the accumulator.
   * - ``mac_slice`` 94, 96, 100, 107
     - reset term of the carry-save or product clock gate of one column stuck
     - These registers have no reset, and each is read only in the cycle after it
       loaded a valid command's data. Loading them in every cycle, or not during
       reset, leaves every partial as it was.
   * - ``ring_engine`` 93
     - ``~rst_n`` stuck at 0 in the enable of the delayed upstream data
     - The register has no reset, and out of reset it is added only to a sum whose
       bank read loaded it. During a reset the sum register loads from it in every
       cycle, so the mutant changes only the leftover data that ``ring_out_data`` and
       ``res_data`` show after the reset and before their first flit, which has no
       defined value.
   * - ``ring_engine`` 98
     - the reset of the held write-back's valid bit stuck off
     - The valid bit then takes the hold decision of the cycle before in the first
       cycle of a reset, and in every later cycle of the reset the decision is 0,
       because the sum stage is reset. A write-back held as the reset begins is
       still written into its row, and every bank is invalid after the reset, so a
       beat writes that row again before any add or send reads it.
   * - ``ring_engine`` 109
     - ``~sum_result`` stuck at 1 in the enable of the ring-out data register
     - The ring-out data register then also loads the sums bound for the result port,
       in cycles in which ``ring_out_valid`` is low. The Prawn-GEMV interface gives
       ``ring_out_data`` no value in those cycles, and the result FIFO takes its data
       from the same select as before.

Coverage
~~~~~~~~

Two branches are reached only by unusual resets. The ``test_mode`` arm of
``reset_sync`` is reached only in test mode, by the test-mode resets at the end of ``core_reset``. The
arms of ``top_reg_port`` in which the register side, after its reset, sees the core
side still busy (``SETTLE`` and ``SETTLE_AGAIN``) are reached by the short register
resets of ``reg_reset``. The register resets of whole ``reg_clk`` cycles in the same
run never reached them.

The ``default`` arms of the state machines of ``top_reg_port`` (line 125) and
``top_reg_core`` (line 147) are not reached. Each reset sets its state register to a
used code and no transition leads to an unused one, so no input at the ports reaches
these arms.


Lane parity ECO
---------------

The ECO's testbench is ``tb/gemv_tile_tb.sv`` with ``eco/parity_tb.patch`` applied,
and it runs on the patched RTL in ``build/eco/src``. The link controller model puts
even parity on every flit that it sends, and a scoreboard keeps the expected
``RING_PARITY`` and ``RING_PARITY_ERRORS`` from the ring-in pins and the register
port. Every read of either register is judged against it, and every run reads both
at its end. Runs with no injected error must read 0 in both. ``ring_errors`` puts
lane errors on half of its stream flits (1,776 flits in error at its end), and
``check_reset_values`` expects both registers at 0.

The run ``+test=parity +seed=9`` adds the directed cases: one bad bit in each lane
alone, as a data bit and as the parity bit; even numbers of flips, which must not
count; several bad lanes in one flit, counted once; bad flits that are dropped, with
``RING_DROPS`` and ``RING_STATUS.drop`` checked beside the count; writes of other data
to both registers and through the byte addresses 0x10F2 and 0x10F7; eight bad flits
waiting in the receive buffer; an operation with a quarter of its flits in error,
whose sums must still be right; a core reset in traffic with errors pending, with a
read held through the reset and one in the first cycle after it, and flits driven
while the core is held in reset, which must not count; two register resets alone in
traffic, with 18 bad flits during one of them, all counted; the count through 65,536
flits in error to 0xFFFF, held there while more arrive, then cleared; and a sweep of
a clearing write against one bad flit.

The testbench reaches the registers only through the register port, whose crossing
into the core takes 10 to 30 ``clk`` edges, so the sweep can tell a clear well before
a flit from one well after it, and checks that the two registers agree inside the
window, but it cannot check the same-cycle rule. With the clear winning over an error
the tile testbench still passes. ``make parity_check`` (the Prawn-GEMV own checks,
section Parity rules at the ring engine's ports) checks that rule exactly on the ring
engine alone, and its self-test fails on that fault. With ``--lane-bits`` it checks
the lane error bits of the metal change in the same way.

Two faults planted by hand in a copy of the patched register block fail the
``parity`` run: a count that wraps instead of saturating (``RING_PARITY_ERRORS ...
reads 00000000, expected 0000ffff``) and a clear of the error bit that is ignored
(28 errors, among them the sweep's ``read 1 and 1 after a RING_PARITY clear``). The
workload keeps 128.00 MACs per cycle and 1.000 flits per cycle each way with parity
on. The mutant check of ``ring_engine_eco`` (run E1) caught 30 of its 30 mutants and
18 of 20 in control logic. The two survivors, 91 and 98, are the frozen ring engine's
clock-gate terms of that RTL. With the macro pairs (run S8) the survivors are 93, 98
and 109, those of ``ring_engine`` above, and those of ``gemv_tile_eco`` are 24, which
makes the change of the frozen top's mutant 23
(``ce_in`` of ``u_act_buffer.u_abuf1`` stuck at 1), and 105, a column's accumulator
clock gate always enabled.


1.25 GHz grade
--------------

The grade's testbench is the ECO's: ``tb/gemv_tile_tb.sv`` with ``eco/parity_tb.patch``
applied, in the grade's tree, on the grade's RTL (the released RTL with the lane parity
patch). Every run passes ``+period_ns=0.8``, so the core clock of the bench runs at
800 ps and the register clock stays at 4.0 ns. The runs are the nine of the ECO design
(``workload``, ``regs``, ``ring_errors``, ``backpressure``, ``lockstep``,
``core_reset``, ``reg_reset``, ``params`` and ``parity``), and every configuration of
the grade (``mac_slice_1250``, ``ring_engine_1250`` and ``gemv_tile_1250``) runs all
nine with its own coverage and mutants. CI runs the nine on the grade's RTL through the
lock, design and bench checks of the three configurations. ``make grade_1250-bench``
runs them with the bench's own runner.

The testbench is locked as it stood at release 1.0.1, so the grade brings no new test.
The grade has no RTL of its own beyond the parity patch, so every mutant of the grade
is a mutant of the ECO design, and its survivors are the ECO's.

.. list-table:: Function checks of the grade's configurations (run G10)
   :header-rows: 1

   * - configuration
     - bench at 0.8 ns
     - coverage
     - mutants caught
   * - ``mac_slice_1250``
     - 9 of 9 runs passed
     - lines 107 of 107, branches 20 of 20
     - 30 of 30, control 15 of 20
   * - ``ring_engine_1250``
     - 9 of 9 runs passed
     - lines 391 of 391, branches 162 of 162
     - 30 of 30, control 18 of 20
   * - ``gemv_tile_1250``
     - 9 of 9 runs passed
     - lines 804 of 808, branches 340 of 343; not covered: lines 147 and 148 of
       ``top_reg_core`` and 125 and 126 of ``top_reg_port``, and the branches at
       ``top_reg_core`` 147 and ``top_reg_port`` 101 and 125
     - 29 of 30, control 20 of 20

The workload keeps 128 MACs per cycle at batch 4 and one ring flit per cycle each way
at 800 ps, as at 888.9 ps, since the design's throughput is counted in cycles. In run
S8, on the macro-pair ring engine RTL with the lane error bits, the survivors of
``mac_slice_1250`` are the released slice's 94, 96, 100, 106 and 107, those of
``ring_engine_1250`` the ring engine's 93, 98 and 109, and those of ``gemv_tile_1250``
mutants 24 (``ce_in`` of ``u_act_buffer.u_abuf1`` stuck at 1) and 105 (a column's
accumulator clock gate always enabled), all described above.

Lane error bits of the metal change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This testbench runs on the three configurations of the 1.25 GHz grade and of the
compact derivative, whose RTL carries the lane error bits. In release 1.2 it ran on the
metal change. It is ``tb/gemv_tile_tb.sv`` with ``eco/parity_tb.patch`` and then
``metal/lane_errors_tb.patch`` applied, each with ``patch -p1 --fuzz=0``, on the
released RTL with the parity and lane error patches. The locked parity bench
compares all 32 bits of ``RING_PARITY`` with the error bit alone, so on the change a
lane-0 error reads 0x3 where it expects 0x1, and 0x2 after a write of 1 where it
expects 0 (design review finding DR-20). The locked bench and its parity patch stay
as they are and keep running on the ECO design.

The patch rewrites the parity checks of the locked bench:

* Each state of the parity scoreboard also holds the four lane bits. A flit in error
  sets the bits of its lanes at the edge at which it sets bit 0. A write to
  ``RING_PARITY`` clears each of bits 4:0 that it writes as 1, with the error winning
  where the two meet, and a core reset clears the lane bits. Every read of
  ``RING_PARITY`` is judged on all 32 bits against the scoreboard, as before.
* ``expect_parity`` and the parity run's other reads of ``RING_PARITY`` (at 0x10F2,
  after the register resets and during the flood) compare bit 0 with the value that
  the run gives and bits 4:1 with the scoreboard's lane bits.
* Each clear trial starts with a write of 0x1F instead of 1, so that the lane bits
  start clear as well, and the lane bits of the trial's flit must follow bit 0.

The scoreboard follows the rules of the register model ``ParityRegisters`` in
``model/gemv.py``. The model is stepped once for each core edge with the lanes in
error of the flit on the ring-in pins, the register access and the resets, and
``python3 -m model.selftest`` checks it against hand-computed cases of every rule.

The run ``+test=lane_errors +seed=10`` adds the directed cases. Its expected values are
written out by hand, and the scoreboard judges every read as well.

.. list-table::
   :header-rows: 1

   * - phase
     - what the run does and checks
   * - one lane at a time
     - A bad data bit and then a bad parity bit in each lane alone. ``RING_PARITY``
       must read 0x03, 0x05, 0x09 or 0x11, and 0 after a write of 0x1F.
   * - several lanes in one flit
     - Flits with lanes 0011, 0101, 1010, 1100, 0111 and 1111 in error, and one with
       data and parity errors in lanes 0, 1 and 3 (0x17). Flits in lane 0 and then
       lane 2 accumulate to 0x0B, and a second lane-0 error leaves it.
   * - clears of single bits
     - From 0x1F, writes of 0x4, 0x1, 0, 0x10, 0xFFFFFFE0, 0x2 at 0x10F1, 0x2 again,
       any write to ``RING_PARITY_ERRORS`` and 0x8 at 0x10F3 must leave 0x1B, 0x1A,
       0x1A, 0x0A, 0x0A, 0x08, 0x08, 0x08 and 0.
   * - clears of all four
     - A write of 0x1E leaves bit 0 alone (0x01), a write of 0xFFFFFFE1 clears bit 0
       alone (0x13 to 0x12), and a write of 0xFFFFFFFF clears every bit.
   * - clears meeting an error
     - The clear trials of the parity run, with writes of 0x1F, 0x1E, 0x08 and 0x13
       against flits in lanes 1000, 1001, 0110 and 0101. Before the write window the
       written bits must be cleared, after it the flit must be recorded, and inside it
       the register must show one of the two outcomes whole. A fifth trial clears
       lane 3 (write of 0x10, lane 3 set beforehand) against a flit in lane 0 alone,
       and must read 0x03 wherever the write lands.
   * - core reset
     - Lane bits 1010 set, then a core reset with six flits in lanes 0101 driven while
       the core is held in reset. The first read after the release must return 0,
       every register must show its reset value, and the next flit (lane 1) must read
       0x05.
   * - register resets
     - A register reset alone keeps 0x0D, read in the first access after it. A lane-3
       error during a second register reset must read 0x1D in the first access after
       it.

The change's bench runs these ten runs, each with ``+period_ns=0.8``:

.. code-block:: text

   +test=workload
   +test=regs +seed=2
   +test=ring_errors +seed=3
   +test=backpressure +seed=4
   +test=lockstep +seed=5
   +test=core_reset +seed=6
   +test=reg_reset +seed=7
   +test=params +seed=8
   +test=parity +seed=9
   +test=lane_errors +seed=10

``make grade_1250-metal-sources`` applies both patches to a copy of the grade's
sources in ``build/g1250/build/metal/src``, and the sign-off command runs the ten runs
there for ``ring_engine_1250_metal`` and ``gemv_tile_1250_metal`` (their design
descriptions list them, and continuous integration runs them). To run one by hand:

.. code-block:: sh

   make grade_1250-metal-sources
   cd build/g1250/build/metal/src
   BENCH_OUT=$PWD/out tb/run_bench.sh "+test=lane_errors +seed=10 +period_ns=0.8"

Results
^^^^^^^

All ten runs pass on the change, in 21.7 s of simulation together. The workload keeps
128.00 MACs per cycle and 1.000 flits per cycle each way. A register write can reach
the ring engine from 11 to 34 edges after ``reg_req`` rises. In the parity run's
trials the flit was cleared up to 18 edges after ``reg_req`` and recorded from 19 on,
and each trial set of ``lane_errors`` found 5 places before the window and 6 after it.

.. list-table:: Runs of the patched bench (``+period_ns=0.8``)
   :header-rows: 1

   * - RTL
     - runs
     - result
   * - grade with ``metal/lane_errors_rtl.patch``
     - all ten
     - 10 passed
   * - grade, lane bits absent
     - ``lane_errors``, ``parity``, ``ring_errors``
     - 3 failed (256, 215 and 1 errors), as expected

Faults were planted in a separate implementation of the lane bits, written from the
Prawn-GEMV interface on a scratch copy of the grade's RTL, and selected at run time.
Without a fault it passes ``lane_errors`` and ``parity``. Every fault fails
``lane_errors``.

.. list-table:: Planted faults
   :header-rows: 1

   * - fault
     - ``lane_errors``
     - ``parity``
   * - a clear of a lane bit wins over the error it meets
     - fails (4 errors)
     - passes
   * - lane 1 and lane 2 swapped at the lane bits
     - fails (94)
     - fails (150)
   * - lane bits not cleared by a core reset
     - fails (10)
     - fails (6)
   * - a write of 1 to bit 0 clears every lane bit
     - fails (44)
     - fails (65)
   * - lane bits take effect one edge after bit 0
     - fails (4)
     - passes
   * - a write to ``RING_PARITY_ERRORS`` clears the lane bits
     - fails (2)
     - fails (49)
   * - any lane error sets all four lane bits
     - fails (332)
     - fails (174)
   * - lane bits read in reverse order
     - fails (260)
     - fails (174)
   * - an error in any lane holds off every lane clear at that edge
     - fails (2)
     - passes

Coverage and mutants
^^^^^^^^^^^^^^^^^^^^

Sign-off ran coverage and mutants on both configurations of the change (runs S3 and
R34). Coverage passed at both levels. The surviving mutants are those of the base and
of the ECO design, with the causes given above: ring engine mutants 91 and 98, and top
mutant 24. No survivor lies in the lane bits' logic.

What is not checked
^^^^^^^^^^^^^^^^^^^

* The edge at which a write reaches the ring engine is known only within its window,
  so this testbench checks the same-edge rule of each lane bit through the outcome of
  the trials, not at an aimed edge. A clear of a lane bit that wins over its error shows
  only because the trials sweep every place of the flit across the window. The parity
  check with ``--lane-bits``, which ``make grade_1250-metal-own`` runs, checks the rule
  at aimed edges on the change's ring engine alone (the Prawn-GEMV own checks, section
  Parity rules at the ring engine's ports).
* The faults were planted in the separate implementation, not in
  ``metal/lane_errors_rtl.patch``, which the bench was written without.
* ``RING_PARITY_ERRORS`` saturation with the lane bits set is checked only by the
  parity run's flood, in which all four lane bits are already set.

Compact derivative
------------------

The compact derivative's RTL is the released RTL with the lane parity and lane error
patches, the same sources as the change's synthesized netlist but placed by the full
flow, so its verification is the change's: the locked testbench with both bench
patches, all ten runs, the ``lane_errors`` run included, on each of its three
configurations, and the same-cycle parity check with ``--lane-bits`` at the ring
engine's ports. Sign-off ran coverage and mutants on all three configurations (run
S8, on the macro-pair ring engine RTL), and each passed. The survivors are those of
the released designs, with the causes given above: slice mutants 94, 96, 100, 106 and
107, ring engine mutants 93, 98 and 109, and top mutants 24 (``ce_in`` of
``u_act_buffer.u_abuf1`` stuck at 1) and 105 (a column's accumulator clock gate always
enabled). No survivor lies in the lane bits' logic. Both partitions'
placed netlists are proved equal to the derivative's RTL (``make compact-equiv``), and
sign-off's own equivalence check passed at every level.
