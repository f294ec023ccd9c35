Prawn-GEMV model checking
=========================

The reduce-scatter protocol of the ring engine is checked with two small Murphi models
before its RTL is written. The message model (``model/murphi/ring_messages.m``) is a
ring of three ranks that exchange flits, credits and result flits, with one rule for
each step of one rank. The pipeline model (``model/murphi/ring_pipeline.m``) is one
rank of the ring engine, cycle by cycle, with its receive buffer, add pipeline, bank
ports, sender, credits and result FIFO, and with the upstream rank, the downstream
rank, the slices and the NoC router as environments that obey the rules of the
Prawn-GEMV interface. Both models check the protocol rules of the Prawn-GEMV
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

The pipeline model keeps 2 early words (``EARLY_WORDS``) where the tile keeps 5. With
3 words to a chunk, 2 slots are the most that still leave a last word that is always
read from its bank, as words 5 to 127 are in the tile, so a bank never frees by an
early send. Two slots also give a slot for a word other than the first, whose early
send is still in flight when the next cycle's last send frees its bank. The tile never
meets that case with 128 words, and the model covers it. One slot was also run once
by hand (see Results).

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
     - 2
   * - flits in a chunk
     - 128
     - 3
     - 3
   * - receive-buffer entries and link credits
     - 8
     - 2
     - 2, and 4 in ``pipeline_credit_window``
   * - result FIFO entries
     - 8
     - 1
     - 2
   * - early-word slots
     - 5
     - not modelled
     - 2, and 1 in a run by hand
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
same edge. A send from the bank takes its word at issue, because the bank's register
file latches the read at the issue edge.

.. list-table::
   :header-rows: 1

   * - edge
     - add path
     - send path
   * - 0
     - ring-in port register, which feeds the head directly when the buffer is empty
     -
   * - 1
     - header matched, bank read address captured, credit pulse registered
     - word latched by the bank (not for an early send), header fields captured,
       credit or FIFO slot reserved
   * - 2
     - read data registered, upstream data alongside
     - read data registered
   * - 3
     - sum register
     - ring-out port register or result FIFO, an early send's slot freed
   * - 4
     - ring-out port register, result FIFO or write-back, and done count
     -

The sender keeps copies of the first words of each chunk, as the tile does. Slot
``i`` holds a valid flag, a bank number and a word. A sum of index ``i`` at the sum
stage loads slot ``i`` when the slot is not valid, and the slot becomes valid only if
the sum is written back, not bypassed. A send of the head's word ``i`` is early when
slot ``i`` is valid and holds the head's bank number. It needs no bank read, so it
issues even in a cycle in which an add reads the head bank. It passes through the
same two send stages as any other send and takes its word from the slot between edges
2 and 3, and the slot's valid flag clears at edge 3. Every other send reads the bank
and gives the read port to an add of the same bank. The bypass rule, the credits and
the result FIFO count an early send as a send. The model carries the bank word with
an early send as well, as the reference that the slot's word is checked against, but
it is not a read.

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
empty buffer entry, the start-up counters once reset is over) is undefined as well,
which keeps the state count down.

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
   * - order
     - The downstream rank and the router take flits only in index order and chunks
       only in production order.
   * - flit header
     - As the ring-out port register loads, every flit, sent or bypassed, must carry
       the tag, hop and chunk number of the chunk that its word belongs to.
   * - bank ownership
     - A partial beat that finds its tail bank still holding a chunk fails, as does a
       bank that frees with an add in flight. Done and send counts never pass the
       written count.
   * - bank ports
     - Never two writes on one bank write port in a cycle, never a read of a word
       before its write, and never a bypass and a send from the bank in one cycle.
   * - bank reuse
     - No beat or write-back writes a bank word whose send has issued and not yet
       reached the ring-out port register or the result FIFO. The send already holds
       its word, but the check does not rely on that.
   * - early words
     - An early send whose slot word differs from the bank word that it stands for
       fails at issue, and again as its flit is formed, so that a word overwritten in
       flight is caught. A sum never loads a valid slot. Apart from the slot of an
       early send in flight, a valid slot always belongs to a valid bank, stands for a
       word that its bank has not yet sent, and equals that bank word.
   * - overflow
     - Receive buffer, downstream buffer, both credit counters, result FIFO and bank
       credits. Ring-in and ring-out credits are conserved in every state.
   * - reset
     - No credit pulse reaches an end that is still in reset, and no initial credit
       pulse falls in the same cycle as a returned credit.
   * - reach
     - Each model lists covers: bypass and write-back to both outputs, a flit waiting
       for its chunk, full buffers, a send losing the read port to an add, a bank
       passing to the second operation, the next chunk starting while the freed bank's
       last sends are in flight, an early send beside an add of the same bank, an
       early send of the result chunk, a sum that finds its slot taken, a sum that
       meets the early send of its slot one cycle after issue, a bank that frees with
       an early send in flight, and more. A cover that is never reached fails
       the check, so that a model cannot pass by never reaching a case.

Decisions taken in the models
-----------------------------

The rules leave some timing open. The models fix it as follows, and the RTL must do the
same.

* A word counts as done (its bank's done count becomes ``index + 1``) at the edge at
  which its write-back is written or its bypass enters the output, not when the sum
  is formed. A send from the bank can then read the word no earlier than
  one cycle after its write. ``pipeline_early_done`` shows what fails otherwise.
* A send from the bank takes three edges (word latched by the bank, read data
  register, output), one fewer than the add path. With the rule that a bypass waits
  for no send in flight, a bypass and a send never reach the output in one cycle and
  never compete for one credit, so the ring-out port register needs no arbiter. The
  models check both.
* A bypass takes its ring-out credit at the sum stage, and a send from the bank at
  issue. The credit counter adds the registered ``ring_out_credit`` pulse.
* The result FIFO counts its entries and the sends in flight to it, and a flit that
  leaves it in the same cycle does not make room. ``res_valid`` is loaded only from
  the registered ``res_ready``.
* The receive buffer has as many entries as credits, behind the ring-in port register,
  which is not an entry.
* A bank frees, and the head moves on, in the cycle that its last word issues by a
  send or a bypass, and ``part_credit`` pulses in the next cycle. The next chunk's
  first word can then issue in the following cycle. Each send carries its chunk's tag,
  hop and chunk number through the read pipeline, because the head has moved on by the
  time its flit is formed (``pipeline_old_header`` shows what fails otherwise). A beat
  may allocate the freed bank at once, because every send in flight took its word at
  issue.
* The model lets the sequencer spend its bank credit at the first beat of a chunk,
  which is later than the tile does it and so allows more. Even so, a beat reaches a
  freed bank no earlier than the third cycle after the free, when the bank's last send
  has reached the port register. The cover for a chunk starting while the freed bank's
  last sends are in flight is therefore reached only by the next chunk's first send in
  the cycle after the last one, and the check for writes under a send in flight is
  seen to fail only in ``pipeline_early_bank_credit``.
* A head flit with a header other than the expected one is dropped at once, even if a
  later local chunk would match it. The expected flit blocks the buffer while it
  waits, which the deadlock checks show is safe.
* Adds take a bank's read port before sends from the bank, and only the head chunk
  sends. An early send needs no read, so it issues beside an add of the same bank.
* An early send frees its slot at the edge at which it leaves the data stage, not at
  issue, so a sum can load the slot from the next cycle. Freed at issue, the slot can
  be loaded in the cycle after the issue by the sum of the same index of the next
  chunk, and the send takes that word (``pipeline_free_slot_at_issue``).
* A send is early only if the slot's bank number is the head's. Without the compare,
  a slot that holds the next chunk's word serves the head's send
  (``pipeline_early_hit_any_bank``).
* Only a written-back sum makes its slot valid. A bypassed word has already left, and a
  slot made valid by it stands for a word that is sent
  (``pipeline_slot_valid_on_bypass``). The data still loads into a free slot for a
  bypassed sum, as in the RTL, because nothing reads a slot that is not valid.
* A sum loads its slot only when the slot is not valid, and a sum that finds the slot
  taken is sent from its bank later. ``pipeline_slot_load_always`` shows the check on
  the load. Without that check the model fails on the wrong word of an early send
  whose slot was loaded while the send was in flight.
* With 3 words to a chunk, the early send of word 1 is still in flight when word 2
  issues and frees the bank. The checks on valid slots therefore leave out a slot
  whose early send is in flight, and the data check of that send covers it.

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
for the testbench at full size (8 ranks, 128-flit chunks, 8 credits). The traces are
in ``build/murphi/NAME.log``. Because the verifier runs in 4 threads, a trace can
differ between runs, but the error is the same except where the table names two.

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
       written back (the injected chunk is still the head) in the cycle in which the
       slices write word 1 of the same bank.
     - Send hop 0 while the rank's chunk ``k = 1`` is being written, with ring-out
       credits withheld so that sums are written back. Each flit must wait until the
       chunk's 128th beat, and a bench assertion on the ring engine must see at most
       one write enable on each bank in every cycle.
   * - ``pipeline_old_credit_start``
     - Each end returns its initial credits as soon as it leaves reset. The link
       controller leaves reset in cycle 0 and pulses a credit while the ring engine is
       in reset until cycle 4, and the credit is lost.
     - Release the link controller models from reset at cycle 8, the latest allowed,
       and let them return their initial credits from cycle 16, the earliest. Both
       sides must then hold 8 credits.
   * - ``pipeline_early_done``
     - A word counts as done when its sum is formed. In the cycle in which the sum of
       the head chunk's next word sits in the sum stage, the sender sees the word as
       ready and takes it while the bypass sends it too. When the sum is written back
       instead, the send reads the old local word, while the sum enters its early
       slot. The slot then stands for a word already sent, and the model may stop on
       either error.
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
   * - ``pipeline_free_slot_at_issue``
     - An early send frees its slot at issue. The head bank sends word 0 early, and
       in the next cycle the sum of word 0 of the next chunk loads the free slot. The
       send takes that word at its data stage.
     - Withhold ring-out credits while the next chunk's flits arrive, and return them
       at each delay that puts the sum of the next chunk's word ``i`` (below 5) one
       cycle after the head's early send of word ``i``. Every flit must hold its own
       chunk's word.
   * - ``pipeline_early_hit_any_bank``
     - The hit ignores the slot's bank number. The injected chunk waits for credits
       while the sum of word 0 of chunk ``k = 1`` is written back into slot 0. The
       injected chunk's word 0 is then sent from that slot.
     - Withhold ring-out credits while the injected chunk waits and chunk ``k = 1`` is
       added, then return them. The injected chunk's first five flits must hold the
       injected words.
   * - ``pipeline_slot_valid_on_bypass``
     - A bypassed sum makes its slot valid. The head's word 0 bypasses, and its slot
       stays valid for a word already sent.
     - Return ring-out credits at once, so that the first words of a chunk bypass,
       and run until the same bank is the head again. The flits of that later chunk
       must hold their own words.
   * - ``pipeline_slot_load_always``
     - A sum loads its slot even when the slot is valid, and the load check fails.
     - As for ``pipeline_free_slot_at_issue``.
   * - ``messages_one_bank``
     - With one bank each rank's injected chunk holds its only bank while it waits for
       credits, and the downstream rank cannot take the flits until it has a bank for
       its next chunk. The ring deadlocks, as the deadlock argument of the specification
       predicts for fewer than two banks.
     - none, because the tile has four banks. The ``lockstep`` run covers the
       dependency between ranks.

Results
-------

One run of ``make model`` on a 15-core machine busy with other jobs, with 4 threads
for each verifier, took 8.5 minutes, of which about 2.6 minutes were generation and
compiling. The counterexamples take fewer than 90,000 states and one or two seconds
each. The early words added about 11 % to the states of ``pipeline``.

.. list-table::
   :header-rows: 1

   * - check
     - expected
     - states
     - time
   * - ``messages``
     - pass
     - 11,307,771
     - 123 s
   * - ``pipeline``
     - pass
     - 769,995
     - 135 s
   * - ``pipeline_credit_window``
     - pass
     - 362,401
     - 80 s
   * - 17 old-rule and decision checks
     - the error given above
     - fewer than 90,000
     - 1 to 2 s each

Most of the pipeline model's time goes to proving the liveness property, which the
verifier does on one thread after the search.

These runs were made once by hand and are not part of ``make model``, because they
run past the five-minute limit, would add minutes to it, or change the model. The
runs without the liveness property show that it does catch a rank that stops, and
that the cover for a chunk starting while the freed bank's last sends are in flight
is reached only through the next chunk's first send. The early-word runs show that
each check on a valid slot fails on its own, and that the named checks on early words
catch the fault before the checks at the ring-out port do. The runs with early words
were made with the model as it is now, the others before the early words were added.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - message model with a liveness property that every operation completes on every
       rank
     - passed, 11,307,771 states in 538 s
   * - pipeline model with 4 credits and 2 operations
     - passed with every cover reached, 2,169,029 states in 461 s
   * - pipeline model whose bank frees only when its last word issues by a send, so
       that a bank whose last word was bypassed never frees, with the final-state
       invariant removed
     - liveness property violated, 764,699 states in 207 s
   * - pipeline model whose bank frees once its last send has left the read pipeline,
       without the liveness property
     - no error, but the cover for a chunk starting while the freed bank's last sends
       are in flight not reached, 805,199 states in 15 s
   * - pipeline model without the liveness property, with that cover reduced to a beat
       that allocates the freed bank while its last sends are in flight
     - cover not reached, 691,715 states in 12 s
   * - pipeline model with 1 early word (``EARLY_WORDS=1``)
     - passed with every cover reached, 739,891 states in 139 s
   * - ``pipeline_slot_valid_on_bypass`` with only the slot invariant for a free bank
     - invariant ``no early word is held for a free bank`` failed, 67,121 states in 1 s
   * - ``pipeline_slot_valid_on_bypass`` with only the slot invariant on the bank word
     - invariant ``every early word equals its bank word`` failed, 5,709 states in
       less than 1 s
   * - ``pipeline_free_slot_at_issue`` without the data check of an early send at the
       data stage
     - stopped on a read of an undefined header field as the flit of the wrong word, a
       word of the result chunk, was checked at the ring-out port register, 63,091
       states in 1 s
   * - ``pipeline_slot_load_always`` without the check on the load
     - ``early send takes the wrong word``, 48,911 states in 1 s

What the models leave out
-------------------------

* The sizes in the table above. In particular, 2 tags cannot show that 8 tags never
  alias, and ``make model`` runs the pipeline model with 4 credits for one operation
  only (the run with two operations passed once by hand, as the table above shows).
* In the message model, all of a chunk's partials arrive in one step, and an add, a
  send or a bypass is one atomic step, so timing inside a rank is left to the pipeline
  model.
* In the pipeline model, only one rank is modelled, and its neighbours follow the
  link rules. The upstream rank sends at most one stray flit, which differs only in
  its chunk field.
* Data values, lanes, zero lanes for missing columns and the late parity change. A
  word records where its partials came from, not their values.
* A core reset in traffic, and writes to ``RING_RANK`` and ``RING_TAG``. Only the
  release from reset is modelled.
* The ``RING_STATUS``, ``RING_DROPS`` and ``RING_CHUNKS`` registers.
* 2 early-word slots of the tile's 5, and none in the message model, which has no
  read ports. The slots' lanes and clock gates are not modelled.
* The timing of a ring of eight ranks that send in step, which is why the tile keeps
  early words. The models check ownership, data, order and deadlock, not rate, so they
  do not show that the idle ring-out cycles at a chunk boundary are gone. That must be
  shown in simulation. In particular, a sum that finds its slot taken is sent from its
  bank and may again wait for an add, and the models do not show how often that
  happens.
