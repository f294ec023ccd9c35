Prawn-GEMV model checking
=========================

The reduce-scatter protocol of the ring engine is checked with two small Murphi models
before its RTL is written. The message model (``model/murphi/ring_messages.m``) is a
ring of three ranks that exchange flits, credits and result flits, with one rule for
each step of one rank. The pipeline model (``model/murphi/ring_pipeline.m``) is one
rank of the ring engine, cycle by cycle, with its receive buffer, add pipeline, macro
pair ports, sender, credits and result FIFO, and with the upstream rank, the
downstream rank, the slices and the NoC router as environments that obey the rules of
the Prawn-GEMV interface. Both models check the protocol rules of the Prawn-GEMV
specification, section Ring engine, for ownership, data, order and deadlock.

Running the models
------------------

You run every check with ``make model``, which calls ``model/murphi/run.sh``. It is
not part of continuous integration. The script needs the model checker of the Debian
package ``rumur`` and a C compiler, and it fails at once if either is missing. It
writes one variant of a model for each check, generates its verifier with 4 threads,
compiles it with ``-O2 -mcx16``, and runs it with a limit of 300 s. A check that runs
past the limit fails. All output goes to ``build/murphi/``, where ``NAME.log`` holds
the verifier's report and, for a failing variant, the counterexample trace.

.. code-block:: sh

   make model                          # every check, about 9 minutes
   model/murphi/run.sh pipeline        # the checks whose names contain "pipeline"

A check either must pass, with no error and every cover reached, or must fail with one
of the errors given for it. A check of the second kind changes constants of the model
so that it breaks a rule on purpose. It restores a rule that the Prawn-GEMV design
review or these models found faulty, or it undoes one of the decisions below, and it
shows that the models see the fault. The script prints its progress and ends with a
table of the checks and ``model: all checks gave the expected outcome``, or with the
number of checks that went wrong and a non-zero exit status.

Sizes
-----

Each model is cut to the smallest size at which the requests that the rules arbitrate
can meet. Three ranks are the smallest ring with all three kinds of local chunk: the
injected chunk (``k = 0``), an added and forwarded chunk, and the final chunk that goes
to the result port. Chunks are one flit longer than the credit count, because the
overtaking fault needs an older chunk that waits for credits with words still unsent.
Two banks are the fewest with which the ring can run at all (see the check
``messages_one_bank``), and two operations make banks change hands between operations
and tags wrap.

The tile stores word ``w`` of every chunk bank in macro pair ``w mod 4``. The pipeline
model has 2 pairs (``PAIRS``) and stores word ``w`` in pair ``w mod 2``. Consecutive
words of a chunk are then in different pairs, as in the tile, and a send and an add
can meet on one pair both within one chunk (words 0 and 2, as words ``w`` and
``w + 4`` in the tile) and across two chunks. With 3 pairs every word of a 3-word
chunk would have a pair of its own, and the sends of the head chunk would never meet
the adds of its last words, which is the case for which the interleave was made.

A chunk of 3 words does not divide into 2 pairs, so the model's word 2 and the next
chunk's word 0 are both in pair 0, where the tile's words 127 and 0 are in pairs 3 and
0. With two banks this never comes into play. A write-back goes to a complete bank and
the beats fill the other one, so in the cycle after a write-back is held no bank is
free for a next chunk's first beat, and no third chunk is complete for a write-back
to follow. The covers for those two crossings are therefore reached only with three
banks. The check
``pipeline_odd_chunk_three_banks`` adds a third bank and shows the clash at the chunk
boundary, and a run by hand with three banks and three pairs reaches both crossings
without an error (see Results).

.. list-table::
   :header-rows: 1

   * - parameter
     - tile
     - message model
     - pipeline model
   * - ranks
     - 8
     - 3
     - 1, with chunk numbers of a ring of 3
   * - chunk banks
     - 4
     - 2
     - 2, and 3 in ``pipeline_odd_chunk_three_banks``
   * - flits in a chunk
     - 128
     - 3
     - 3
   * - macro pairs
     - 4
     - not modelled
     - 2
   * - receive-buffer entries and link credits
     - 8
     - 2
     - 2, and 4 in ``pipeline_credit_window``
   * - result FIFO entries
     - 8
     - 1
     - 2
   * - operations, tags
     - any, 8 tags
     - 2, 2 tags
     - 2, 2 tags, and 1 operation in ``pipeline_credit_window``
   * - initial ring-in credit pulses
     - cycles 16 to 23
     - not modelled
     - one per credit from cycle 16

Message model
-------------

Each rank holds its banks (valid, ``k``, tag, written, done and send counts, and the
words), its expected upstream header, its ring-out credits and a result FIFO. A rule
writes a whole local chunk into the tail bank, takes the head flit of the upstream
link, sends one word from the head bank, delivers one credit, or lets the result port
take one flit. Links hold flits in order, and credits travel back as messages, so
every ordering of steps between ranks is explored. A word records the set of ranks
whose partials it holds, with its chunk, operation and index.

A message that a rank does not expect is an error: a flit whose header is not the
expected one, a credit for a sender that already holds all its credits, and a result
flit out of order. In the tile such a flit would be dropped and the operation could
never complete, so the model stops there.

Every rule but the final idle one moves a bounded count forward (chunks written, flits
taken or sent, credits delivered, results taken), so every path ends. A state with no
enabled rule before every result has been taken is therefore a deadlock, and the
verifier reports it as one.

Pipeline model
--------------

One rule is one clock cycle. Its parameters are the inputs that the neighbours drive in
that cycle: an upstream flit or a stray flit, a partial beat, a credit pulse from the
downstream rank, and ``res_ready``. Every register takes its next value from the
current values alone, and a bank read returns the word as it was before a write at the
same edge. A send takes its word at issue, because the macro latches the read at the
issue edge.

.. list-table::
   :header-rows: 1

   * - edge
     - add path
     - send path
   * - 0
     - ring-in port register, which feeds the head directly when the buffer is empty
     -
   * - 1
     - header matched, read address captured by the word's pair unless a send takes
       it, credit pulse registered
     - word latched by its pair, header fields captured, credit or FIFO slot reserved
   * - 2
     - read data registered, upstream data alongside
     - read data registered
   * - 3
     - sum register
     - ring-out port register or result FIFO
   * - 4
     - ring-out port register, result FIFO, write-back or hold register, or the
       read stage of a follow, and done count
     -
   * - 5
     - held write-back and its done count, or the data stage of a follow
     -
   * - 6
     - ring-out port register or result FIFO of a follow
     -

Each macro pair has one read port and one write port. A send of the head's next word
issues whenever the head's send count is below its ready count and the output has
room, and it never yields to an add. An add that is otherwise ready waits at the
buffer head, with no pop and no credit, in a cycle in which a send issues on the pair
of the add's word. Otherwise the add and the send read two pairs in the same cycle.

A sum at the sum stage that is the head's next word (its bank is the head and its
index equals the send count) leaves without a write-back when the output has room.
With no send in the read or data stage it bypasses, and it loads the ring-out port
register or the result FIFO at once. With a send in either stage it follows. It
counts as issued in that cycle, so the send count advances and the credit or result
slot is reserved, and it enters the read stage with its sum. It reads no pair and
takes no read port, and it reaches the output right after the sends ahead of it. In
both cases the bank's done count becomes ``index + 1`` at once. The word is never
written back, so its bank still holds the local partial. A follow and a send from the
bank never issue in one cycle, because the send count has reached the done count when
the sum of that word is at the sum stage.

A partial beat writes the tail bank's next word (its written count) through that
word's pair. A write-back whose pair takes a beat in the same cycle is loaded into a
hold register (bank, index and sum) and written in the next cycle, whatever that cycle
brings. The model does not assume that the held write-back then finds its pair free.
It checks that no beat and no other write-back writes that pair in the same cycle. A
bank's done count becomes ``index + 1`` at the edge at which the word is written, so a
held word counts one cycle after its sum and a bypassed or followed sum counts at
once. When a held write-back and a direct write-back of the same bank are written in
one cycle, the direct one is younger and sets the count. Rows within a pair are not
modelled, because a port serves one word a cycle whatever its row.

The upstream rank sends the flits of hops 0 and 1 of each operation in order, only
with a credit, and it may send one stray flit whose header differs from the expected
one in its chunk field alone. The downstream rank checks every flit against the next
one expected and frees its entries at any time. The slices send partial beats in any
cycle once the sequencer holds a bank credit for the chunk, and the router raises
``res_ready`` at will. In the first cycles after reset the upstream link controller
counts credits from any cycle between 0 and 8, and the downstream one returns its
initial credits in any cycles from 16 on.

A bank's words are undefined until written and again once the bank frees, so a read of
a word before its write is caught. Every idle register (an invalid pipeline stage, an
empty buffer entry or hold register, the start-up counters once reset is over) is
undefined as well, which keeps the state count down.

The neighbours can always let the rank finish, so the pipeline model checks deadlock
with a liveness property: from every reachable state some sequence of inputs completes
both operations.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - how the models check it
   * - no deadlock
     - message model: no state without an enabled rule before the end. Pipeline
       model: every operation can still complete from every reachable state.
   * - data
     - An add of words of a different chunk, operation or index fails. A rank added
       twice fails. Every ring-out word holds its local partial and, for ``k`` from 1
       on, exactly one upstream partial. Every result holds every rank exactly once.
   * - no read before the write
     - A send fails at issue if its word is undefined or, in an added chunk, does not
       yet hold its upstream partial, so a send that reads a held word or any word
       before its write-back is caught in the cycle of the read. A bypassed or
       followed word is never written back, so a send that reads it from its bank
       fails in the same way. In every state a valid hold register belongs to a valid
       bank whose send count has not passed the held word.
   * - order
     - The downstream rank and the router take flits only in index order and chunks
       only in production order, whether a flit was sent, followed or bypassed.
   * - flit header
     - As the ring-out port register loads, every flit, sent, followed or bypassed,
       must carry the tag, hop and chunk number of the chunk that its word belongs
       to.
   * - bank ownership
     - A partial beat that finds its tail bank still holding a chunk fails, as does a
       bank that frees with an add or a held write-back in flight. Done and send
       counts never pass the written count.
   * - macro pair ports
     - Never two reads on one pair's read port in a cycle, never two writes on one
       pair's write port in a cycle (a beat, the held write-back and a write-back),
       and never a held write-back beside a beat on its pair. Never a bypass or a
       follow and a send from the bank in one cycle, and never two flits for the
       ring-out port register or the result FIFO in one cycle.
   * - send first
     - In every cycle in which the head has a word below its ready count and the
       output has room, a send issues.
   * - bank reuse
     - No beat, write-back or held write-back writes a bank word whose send or follow
       has issued and not yet reached the ring-out port register or the result FIFO.
       The send already holds its word, but the check does not rely on that.
   * - overflow
     - Receive buffer, downstream buffer, both credit counters, result FIFO and bank
       credits. Ring-in and ring-out credits are conserved in every state.
   * - reset
     - No credit pulse reaches an end that is still in reset, and no initial credit
       pulse falls in the same cycle as a returned credit.
   * - reach
     - Each model lists covers: bypass and write-back to both outputs, a flit waiting
       for its chunk, full buffers, a bank passing to the second operation, the next
       chunk starting while the freed bank's last sends are in flight, an add waiting
       for a send on its pair, an add of the head chunk waiting for the head's own
       send, an add and a send on two pairs in one cycle, a send issuing while a flit
       waits for its local chunk, a write-back held by a beat, write-backs held in two
       cycles in a row, a held and a direct write-back of one bank in one cycle, a
       send waiting for a held write-back, a sum following a send in flight, sums
       following in two cycles in a row, a sum following the previous chunk's last
       sends, the last word of a chunk following, a sum following to the result FIFO,
       and more. A cover that is never reached fails the check, so that a model
       cannot pass by never reaching a case.

Decisions taken in the models
-----------------------------

The rules leave some timing open. The models fix it as follows, and the RTL must do the
same.

* A word counts as done (its bank's done count becomes ``index + 1``) at the edge at
  which it is written into its bank or its bypass or follow issues, not when the sum
  is formed. A send from the bank can then read the word no earlier than one cycle
  after its write. A held write-back counts one cycle after its sum, and in that cycle
  a direct write-back of the same bank sets the count. ``pipeline_early_done`` and
  ``pipeline_held_done_at_sum`` show what fails otherwise.
* A send from the bank takes three edges (word latched by its pair, read data
  register, output), one fewer than the add path. A sum bypasses only with no send in
  flight and otherwise follows through two registers of its own beside the read and
  data stages. A bypass, a follow and a send then never reach the output in one cycle
  and never compete for one credit, so the ring-out port register needs no arbiter.
  The models check both. ``pipeline_follow_direct`` sends a following sum straight to
  the output and fails.
* A sum that is next while sends are in flight follows them instead of being written
  back. Without the follow, a head chunk that started while the previous chunk's last
  sends were still in the read pipeline wrote every sum back, one ahead of its send
  count, and its sends trailed the write-backs. A held write-back or an add that
  waited for its pair then left the ring-out port idle.
* A bypass and a follow take their ring-out credit or result slot at the sum stage,
  and a send from the bank at issue. The credit counter adds the registered
  ``ring_out_credit`` pulse.
* The result FIFO counts its entries and the sends and follows in flight to it, and a
  flit that leaves it in the same cycle does not make room. ``res_valid`` is loaded
  only from the registered ``res_ready``.
* The receive buffer has as many entries as credits, behind the ring-in port register,
  which is not an entry.
* A bank frees, and the head moves on, in the cycle that its last word issues by a
  send, a follow or a bypass, and ``part_credit`` pulses in the next cycle. The next
  chunk's first word can then issue in the following cycle. Each send carries its
  chunk's tag, hop and chunk number through the read pipeline, because the head has
  moved on by the time its flit is formed (``pipeline_old_header`` shows what fails
  otherwise). A beat may allocate the freed bank at once, because every send in flight
  took its word at issue and a follow reads no bank.
* The model lets the sequencer spend its bank credit at the first beat of a chunk,
  which is later than the tile does it and so allows more. Even so, a beat reaches a
  freed bank no earlier than the third cycle after the free, when the bank's last send
  or follow has reached the port register. The cover for a chunk starting while the
  freed bank's last sends are in flight is therefore reached only by the next chunk's
  first send in the cycle after the last one, and the check for writes under a send in
  flight is seen to fail only in ``pipeline_early_bank_credit``.
* A head flit with a header other than the expected one is dropped at once, even if a
  later local chunk would match it. The expected flit blocks the buffer while it
  waits, which the deadlock checks show is safe.
* Sends take a pair's read port before adds, and only the head chunk sends. An add
  that meets a send on its pair waits a cycle at the buffer head.
  ``pipeline_add_first`` gives the port to the add and fails the send-first check,
  and ``pipeline_no_read_wait`` lets both read and fails the read-port check. Giving
  the port to the add breaks no other check (a run by hand), so send first is a
  choice for rate, which the models do not measure.
* A write-back whose pair takes a beat in the same cycle is held for exactly one
  cycle. The held write-back then meets neither the next beat nor the next
  write-back, because beats in consecutive cycles and write-backs in consecutive
  cycles each take consecutive pairs. Across a chunk boundary that holds only when the
  chunk's word count is a multiple of the pair count, as 128 is of 4 in the tile.
  ``pipeline_no_hold`` shows two writes on one port without the hold, and
  ``pipeline_odd_chunk_three_banks`` shows the held write-back meeting the first beat
  of the next chunk when the count is not a multiple.

Finding: returned credit meets an initial credit
------------------------------------------------

The rules of the specification let a flit leave the receive buffer in any cycle after
reset, and they also have the tile return its 8 initial credits as pulses in cycles 16
to 23. The link controller may send as soon as it holds a credit. A flit that reaches
the buffer head in that window and leaves it returns its credit in a cycle that
already carries an initial pulse. An expected flit cannot leave so early, because its
local chunk takes far longer to produce, but a stale flit (which can arrive after a
core reset in traffic) is dropped at once. ``ring_in_credit`` carries one pulse a
cycle, so one credit is lost and the upstream link keeps one credit fewer for good.

The pipeline model shows this with 4 credits (check ``pipeline_pop_in_credit_window``):
the first initial pulse goes out in cycle 16, the upstream rank sends a stray flit in
cycle 17, the flit is dropped in cycle 18 from the port register, and its credit pulse
would fall in cycle 19, the last initial one. With 2 credits the window closes before
a flit can arrive, which is why that check uses 4.

The smallest fix, and the one the models now hold, is a change to the receive rule:
the buffer head neither issues nor drops a flit before cycle 23, in which the last
initial credit pulse goes out. The buffer can hold every flit that the upstream
rank can send in that time, because it holds one entry for every credit. The check
``pipeline_credit_window`` passes with the change, and ``pipeline_pop_in_credit_window``
fails without it. A counter of credits owed, with one pulse per cycle while it is not
zero, would also work, but it lets initial credits spill past cycle 23.

The ring engine's RTL takes that second fix: a returned credit takes its own pulse and
the remaining initial pulses move one cycle later each, as the Prawn-GEMV interface
(section Resets) states. The models hold the first fix, so the RTL's choice rests on
the ring engine's unit simulation and on the testbench, not on a model check.

The same hazard exists in the link controller, which returns its own initial credits
from cycle 16 while it may already free entries, so it must not merge a returned
credit with an initial one either. No other rule was found wrong at these sizes.

Counterexamples and testbench runs
----------------------------------

Each old rule gives a counterexample, and each counterexample is a directed scenario
for the testbench at full size (8 ranks, 128-flit chunks, 8 credits, 4 macro pairs).
The traces are in ``build/murphi/NAME.log``. Because the verifier runs in 4 threads, a
trace can differ between runs, but the error is the same except where the table names
two.

.. list-table::
   :header-rows: 1

   * - check
     - old rule and what the model shows
     - directed testbench scenario
   * - ``messages_old_bypass``, ``pipeline_old_bypass``
     - A sum leaves whenever the output can take it. The injected chunk still has a
       word to send when an upstream flit is added to the complete chunk ``k = 1``, and
       the sum takes the next credit ahead of that word. The downstream rank sees hop 1
       before the end of hop 0 and drops it, so its operation never completes. In the
       pipeline model the injected chunk waits because it is longer than its credits.
     - Return no ring-out credits after the initial 8, so that an injected chunk stops
       after 8 flits, while the upstream rank sends hop 0 for the complete chunk
       ``k = 1``. Then return one credit. The next ring-out flit must be flit 8 of hop
       0, and every flit after it in order.
   * - ``messages_old_receive``, ``pipeline_old_receive``
     - A flit that matches no queued chunk is dropped. The upstream rank sends hop 0
       before the rank has started its chunk ``k = 1``, and the flit is lost.
     - After reset, send the first flits of hop 0 before the slices start the rank's
       second chunk. They must wait in the buffer with their credits held, and
       ``RING_DROPS`` must stay 0.
   * - ``messages_old_production``, ``pipeline_old_production``
     - The sequencer starts a chunk without a bank credit. The slices write three
       chunks while the ring has no credits, and the third finds no free bank.
     - Withhold ring-out credits from the start of an operation. The sequencer must
       stop before the first pass of the fifth chunk, no partial beat may arrive while
       all four banks are valid, and the passes must resume after a ``part_credit``.
   * - ``pipeline_old_wait_word``
     - An add waits for its own word only. The sum of word 0 of chunk ``k = 1`` is
       written back while the slices write word 2 of the same bank, on pair 0, so it
       is held. In the next cycle the first beat of chunk ``k = 2`` writes word 0 of
       the other bank, on pair 0 as well. The clash comes from the model's 3-word
       chunk on 2 pairs. With 3 pairs the old rule breaks no check (a run by hand),
       so the hold alone keeps the write ports apart, and the check now stands as a
       second case of the chunk boundary.
     - Send hop 0 while the rank's chunk ``k = 1`` is being written, with ring-out
       credits withheld so that sums are written back. Each flit must wait until the
       chunk's 128th beat, and a bench assertion on the ring engine must see at most
       one write source on each macro pair in every cycle.
   * - ``pipeline_old_credit_start``
     - Each end returns its initial credits as soon as it leaves reset. The link
       controller leaves reset in cycle 0 and pulses a credit while the ring engine is
       in reset until cycle 4, and the credit is lost.
     - Release the link controller models from reset at cycle 8, the latest allowed,
       and let them return their initial credits from cycle 16, the earliest. Both
       sides must then hold 8 credits.
   * - ``pipeline_early_done``
     - A word counts as done when its sum is formed. The sender sees the head's next
       word as ready while its sum is still in the sum stage or in the hold register,
       a credit returns, and the send reads the old local word. When the sum
       bypasses or follows instead, the sender takes the same word, so the model may
       stop on either error.
     - With ring-out credits withheld so that a word of the head chunk is written
       back, return one credit at each delay from 0 to 6 cycles after that sum leaves
       the sum stage. Every ring-out flit must hold local plus upstream, once.
   * - ``pipeline_old_header``
     - The sender takes the tag, hop and chunk number from the head as it forms the
       flit. The last word of the injected chunk issues, its bank frees and the head
       moves to the other bank, which is free. The flit of the word before it, still
       in the read pipeline, leaves with the fields of the free bank.
     - Return ring-out credits at once, so that the last words of each chunk issue
       back to back, once with the next bank free and once with it holding the next
       chunk. Flits 126 and 127 of every chunk must carry the tag, hop and chunk
       number of their own chunk.
   * - ``pipeline_early_bank_credit``
     - The sequencer gets its bank credit back in the cycle that the bank frees, and
       chunks are one flit long (``FLITS=1``), so that a beat can reach a word still in
       flight. The slices write word 0 of the next chunk into the freed bank while the
       send of its old word 0 is in the data stage.
     - none, because the tile's sequencer starts a chunk only after ``part_credit``
       and a chunk has 128 words.
   * - ``pipeline_pop_in_credit_window``
     - A flit may leave the buffer while initial credits are still going out. A stray
       flit dropped in cycle 18 needs a credit pulse in cycle 19, which already
       carries an initial one.
     - Send a flit with a stale tag in the cycle after the upstream model counts the
       first initial credit. It must be dropped no earlier than cycle 23, and the
       upstream model must count 9 pulses (8 initial, 1 for the drop).
   * - ``pipeline_add_first``
     - An add takes its pair's read port before a send. In cycle 18 the first
       upstream flit asks for word 0 of chunk ``k = 1`` while the injected chunk holds
       its first credit for its own word 0, and the send waits on pair 0.
     - Let the upstream rank send hop 0 while the injected chunk is still sending,
       with ring-out credits returned at once. A bench assertion must see a send issue
       in every cycle in which the head has a ready word and a credit, and never an
       add issue beside a send issue whose word index agrees mod 4.
   * - ``pipeline_no_read_wait``
     - An add ignores the send. The same cycle as for ``pipeline_add_first`` gives two
       reads on pair 0.
     - As for ``pipeline_add_first``.
   * - ``pipeline_no_hold``
     - A write-back is written beside a beat of its pair. The head chunk ``k = 1`` has
       no credit, the sum of its word 0 is written back, and the first beat of the
       next chunk writes word 0 of the freed bank in the same cycle.
     - Withhold ring-out credits while chunk ``k = 1`` is added and the slices write
       the next chunk with a beat in every cycle. A bench assertion must see at most
       one write source on each macro pair in every cycle, and every ring-out flit
       must hold local plus upstream.
   * - ``pipeline_held_done_at_sum``
     - A held word counts as done at its sum. The write-back of the head's word 0 is
       held as in ``pipeline_no_hold``, a credit returns, and in the next cycle the
       send reads the old local word while the held write-back is written.
     - As for ``pipeline_no_hold``, and return one credit at each delay from 0 to 3
       cycles after a write-back of the head chunk is held.
   * - ``pipeline_odd_chunk_three_banks``
     - A chunk's word count is not a multiple of the pair count. With a third bank,
       the sum of word 2 of the head chunk ``k = 1`` is held by the last beat of
       chunk ``k = 2``, and in the next cycle the first beat of the next operation's
       chunk ``k = 0`` writes word 0 of the freed bank on the same pair.
     - Withhold ring-out credits while the slices write chunks back to back, so that
       a write-back is held by the last beat of a chunk and a direct write-back of
       the next hop follows a held one. The bench assertion of one write source on
       each macro pair must hold.
   * - ``pipeline_follow_direct``
     - A sum that is the head's next word leaves directly even with sends in flight.
       Unlike ``pipeline_old_bypass``, only the wait for the sends in flight is
       undone. The last word of the injected chunk issues, the head moves to the
       complete chunk ``k = 1``, and the sum of its word 0 reaches the sum stage
       while that send is in the data stage. Both load the ring-out port register in
       one cycle. A run by hand that lets the sum leave directly only past a send in
       the read stage stops on flits out of order instead.
     - Let the upstream rank send hop 0 so that the sum of word 0 of chunk ``k = 1``
       reaches the sum stage one and two cycles after flit 127 of the injected chunk
       issues, with ring-out credits returned at once. Flit 0 of hop 1 must leave
       right after flit 127 of hop 0, word 0 of the bank must not be written back,
       and every flit must hold local plus upstream once.
   * - ``messages_one_bank``
     - With one bank each rank's injected chunk holds its only bank while it waits for
       credits, and the downstream rank cannot take the flits until it has a bank for
       its next chunk. The ring deadlocks, as the deadlock argument of the specification
       predicts for fewer than two banks.
     - none, because the tile has four banks. The ``lockstep`` run covers the
       dependency between ranks.

The early-word checks (``pipeline_free_slot_at_issue``,
``pipeline_early_hit_any_bank``, ``pipeline_slot_valid_on_bypass`` and
``pipeline_slot_load_always``) were retired with the early words. Each of them undid a
rule of the slots, and the design no longer has slots, so there is no rule left for
them to break. The early-word invariants and covers went with them.

Results
-------

One run of ``make model`` on a 15-core machine, with 4 threads for each verifier,
took 8.1 minutes, of which about 2.3 minutes were generation and compiling. Every
check gave its expected outcome. The counterexamples take fewer than 100,000 states
and one or two seconds each. With the follow, ``pipeline`` has 804,017 states, 3.2 %
more than the 779,205 of the model in which a sum that meets a send in flight is
written back (see the last run in the second table).

.. list-table::
   :header-rows: 1

   * - check
     - expected
     - states
     - time
   * - ``messages``
     - pass
     - 11,307,771
     - 105 s
   * - ``pipeline``
     - pass
     - 804,017
     - 135 s
   * - ``pipeline_credit_window``
     - pass
     - 430,089
     - 86 s
   * - 19 old-rule and decision checks
     - the error given above
     - fewer than 100,000
     - 1 to 2 s each

Most of the pipeline model's time goes to proving the liveness property, which the
verifier does on one thread after the search.

These runs were made once by hand with the model as it is now, several at a time on
the same busy machine. They are not part of ``make model``, because they run past the
five-minute limit, would add minutes to it, or change the model. Where a run changes
a cover, or sets aside covers that it cannot reach so that the verifier goes on to
the liveness property, the table says so.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - message model with a liveness property that every operation completes on every
       rank
     - passed, 11,307,771 states in 469 s
   * - pipeline model with 4 credits and 2 operations (``CREDITS=4``)
     - passed with every cover reached, 2,792,167 states in 675 s
   * - pipeline model with 4 words to a chunk (``FLITS=4``), so that the chunk is a
       multiple of the 2 pairs
     - passed with every cover reached, 2,316,661 states in 498 s
   * - pipeline model whose bank frees only when its last word issues by a send, so
       that a bank whose last word was bypassed or followed never frees, with the
       final-state invariant removed
     - liveness property violated, 887,915 states in 233 s
   * - pipeline model without the liveness property, with the cover for a chunk
       starting while the freed bank's last sends are in flight reduced to a beat that
       allocates the freed bank
     - cover not reached, 804,017 states in 17 s
   * - pipeline model without the liveness property, with the two chunk-boundary
       covers of the hold register required at two banks
     - neither cover reached, 804,017 states in 18 s
   * - pipeline model with 3 banks and 3 pairs (``BANKS=3 PAIRS=3``), without the
       liveness property
     - no error, both chunk-boundary covers and every follow cover reached, and only
       the cover for an add of the head chunk waiting for its send not reached, which
       a pair for every word rules out, 1,633,745 states in 41 s
   * - ``pipeline_add_first`` without the send-first check
     - passed with every cover reached, 798,603 states in 142 s
   * - ``pipeline_old_wait_word`` with 3 pairs (``PAIRS=3``)
     - no error and the liveness property holds, with every cover reached but the
       one for an add of the head chunk waiting for its send, which was set aside,
       1,361,687 states in 233 s
   * - pipeline model with a pair for each bank (``PAIR_PER_BANK=true``)
     - no error and the liveness property holds. The five covers of the hold register
       are not reached, because a write-back and a beat are never in one bank, so
       they never share a pair, and they were set aside. Every follow cover is
       reached. 730,537 states in 133 s
   * - pipeline model whose follow carries the bank's word instead of its sum
     - ring-out sum does not hold the upstream partial exactly once, 48,845 states in
       1 s
   * - ``pipeline_follow_direct`` with the direct bypass allowed only while the send
       in flight is in the read stage
     - ring-out flits out of order in each of three runs, fewer than 30,000 states
       in 1 s
   * - pipeline model with the rule before the follow, in which a sum that meets a
       send in flight is written back
     - no error and the liveness property holds. The five follow covers are not
       reached and were set aside. 779,205 states in 141 s

A pair for each bank, with sends first, is the organization before the interleave
without the early words. It passes every check that it reaches, so it is not a
negative check. What it costs is rate. The head's send and an add of the head chunk
then always share a pair, so the add waits in every cycle in which the head sends,
and the models do not measure that.

The rule before the follow passes in the same way, so the follow is also a choice
for rate. It removes write-backs and sends from the bank, and the models show that
it keeps the order, the data and the credits of every flit, not that the ring-out
port stays busy.

The old rule that an add waits for its own word only no longer breaks a write port
at a size where the chunk is a multiple of the pairs. The hold register resolves the
meeting of a write-back and a beat in the same bank as it does for two banks. The RTL
still waits for the whole local chunk, and the check ``pipeline_old_wait_word`` now
fails only through the model's chunk boundary.

What the models leave out
-------------------------

* The sizes in the table above. In particular, 2 tags cannot show that 8 tags never
  alias, and ``make model`` runs the pipeline model with 4 credits for one operation
  only (the run with two operations passed by hand, as the table above shows).
* In the message model, all of a chunk's partials arrive in one step, and an add, a
  send or a bypass is one atomic step, so timing inside a rank is left to the pipeline
  model. The message model has no ports, and to it a follow is the same as a bypass.
* In the pipeline model, only one rank is modelled, and its neighbours follow the
  link rules. The upstream rank sends at most one stray flit, which differs only in
  its chunk field.
* 2 macro pairs of the tile's 4, with no rows. With two banks the model never holds a
  write-back in the cycle before a chunk boundary, so ``make model`` checks the hold
  within a chunk only. The boundary was checked by hand with three banks and three
  pairs, without the liveness property.
* Data values, lanes, zero lanes for missing columns and the late parity change. A
  word records where its partials came from, not their values. The hold register's
  clock gate, the follow's two data registers and their clock gates, and the pair
  select of the read data are not modelled. A follow carries its sum in the send
  stages of the model.
* A core reset in traffic, and writes to ``RING_RANK`` and ``RING_TAG``. Only the
  release from reset is modelled.
* The ``RING_STATUS``, ``RING_DROPS`` and ``RING_CHUNKS`` registers.
* The timing of a ring of eight ranks that send in step, which the interleave is
  meant to serve. The models check ownership, data, order and deadlock, not rate, so
  they do not show how often an add waits for a send, a write-back is held or a sum
  follows, nor that the head's sends run at full rate across a chunk boundary. That
  must be shown in simulation. With a pair for each bank, as before the interleave,
  and with the rule before the follow, the model passes every check that it can
  reach (see Results), so the models cannot tell these organizations apart.
