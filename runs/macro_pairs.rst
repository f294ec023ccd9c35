Macro pairs: ring rate at any link delay (P1, P2, S7, S8)
=========================================================

Cause
-----

Release 1.5 sent the head chunk from its bank, and a send gave the bank's read port
to an add of the same bank. In a ring of tiles the adds of a chunk's last words still
run when it becomes the head, for as many cycles as the loop from one rank's send to
the next rank's add. The five early words hid that loop for a straight wire and one
added cycle. Every further cycle of link delay cost one idle ring-out cycle at each of
the seven hops of an operation. The testbench run ``ring_link`` (commit 89c1b70) puts
link controllers and a channel of ``D`` cycles on every link of the ring of eight. On
release 1.5's RTL it gave, at the slowest rank from the fifth operation on:

.. list-table:: ``ring_link`` and ``link_rate`` on release 1.5's RTL
   :header-rows: 1

   * - run
     - operation period (cycles)
     - longest chunk (cycles)
     - MACs per cycle
   * - ``ring_link``, D = 0
     - 1,024
     - 128
     - 128.00
   * - D = 2
     - 1,038
     - 130
     - 126.27
   * - D = 4
     - 1,052
     - 132
     - 124.59
   * - D = 8
     - 1,080
     - 136
     - 121.36
   * - D = 24
     - 1,192
     - 152
     - 109.96
   * - D = 24, streams up to 600 cycles apart
     - 1,096 to 1,216 by rank
     - 248
     - 109.36
   * - ``link_rate`` (one tile)
     - 1,154 (not judged)
     - 247
     - not measured

The one-tile run ``link_rate`` met a second form of the same cause. Local chunk 1 of
the second operation became the head in the cycle that its first sum arrived, while
the last sends of the chunk before were still in the bank read, so that sum was
written back. Every later sum then arrived one word ahead of the send count and was
written back too, and each send from the sixth on gave the read port to the add of
the same bank until the chunk's last add:

.. code-block:: text

   ERROR ... ring-out chunk of hop 1 of operation 1 took 247 cycles from cycle 1588, expected 128 (5 flits, then 119 idle cycles)

Fix
---

More early words would have had to cover the whole loop, about ``D + 5`` words of
128 bits. At ``D = 24`` that is about 3,700 more flops with their selects, which by
an estimate from the five slots' cost would take the ring engine from 67% to over 90%
utilization. Commit c4ab127
instead spreads every chunk bank over the four register-file pairs, word ``w`` in
pair ``w mod 4`` at row ``32b + w / 4``, and lets the head's send read first. A send
and an add then meet on one pair only while their indices agree mod 4, the add waits
one cycle, and the two streams go on in different pairs. Beats and write-backs now
share the pairs' write ports, so a write-back that meets a beat on its pair is held
for one cycle, and the bank's done count rises when the word is written. The early
words are removed. In a trial link model this ran the ring at 1,024 cycles at ``D``
of 0, 2, 8 and 24, but ``link_rate`` still took 130 cycles for the same chunk:

.. code-block:: text

   ERROR ... ring-out chunk of hop 1 of operation 1 took 130 cycles from cycle 1588, expected 128 (4 flits, then 2 idle cycles)

The sends still trailed the write-backs by one word there, the add of word 4 met the
send of word 0 on pair 0 and waited, and the next write-back met a beat and was held.
Commit 58df442 lets a sum that is the head's next word follow the sends in flight
through two registers of its own instead of being written back, so such a chunk is
sent as it is added. All eighteen runs of the testbench pass on it (the Prawn-GEMV
specification, section Ring engine, rules 3, 4 and 9; the Prawn-GEMV verification,
section Runs). The pipeline model checks the pairs, the send-first order, the held
write-back and the follow, and all 22 of its checks give their expected outcome
(commit 66e0d6c).

Layout runs
-----------

P1 laid out every design at commit c4ab127. Every level closed in the flow, but
sign-off's frozen check of the ECO failed on its except-list, whose cell names belong
to release 1.5's netlist, and its electrical check found the slew of a new tap:

.. code-block:: text

   fail placement: 30 changes: _12471_ (removed), _12472_ (removed), _12477_ (removed), _12485_ (removed), _12489_ (removed) and 25 more
   fail slew/func/SS: 6 pins over; worst eco_gate_304/A1 0.3377 ns (at most 0.32), u_registers.rdata_q[2]$_SDFF_PP0_/SI 0.3312 ns (at most 0.32)

The ECO had tapped the frozen flop output ``u_registers.drops[13]`` for a gate 67 um
away. Commit 4533ead adds a design repair of the change's nets before the ECO's
routed repair. Run S7 signed off P1's layouts with ``--record`` and passed ten
configurations, the ECO's ring engine among them once the except-list named P1's
cells. Its top was stopped when the follow came in.

P2 laid out every design again at commit 58df442. The ECO's routed setup WNS was
10.0 ps at SS, under its 20 ps margin, and the setup repair's buffer placement moved
the frozen inverter ``_11212_``, which the ECO's frozen check stopped. Commit ea385bb
holds the frozen cells firm while the repair runs and names the 29 cells of P2's
netlist that the ECO removes. The ECO then adds 363 cells and closes at +28.3 ps of
setup at SS and +12.3 ps of hold at FF by the flow's timing.

Sign-off S8
-----------

Run S8 signed off P2's layouts with ``--record`` in a development build at commit
db96f4e, every configuration SIGNOFF PASS. Sign-off's figures, with release 1.5's run
S6 beside them:

.. list-table:: Setup at SS, hold at FF and static drop, S8 (S6)
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
     - drop
   * - ``mac_slice``
     - +43.6 (+43.6)
     - +10.0 (+10.0)
     - 0.78% (0.78%)
   * - ``ring_engine``
     - +35.6 (+32.3)
     - +11.3 (+12.4)
     - 1.07% (0.81%)
   * - ``gemv_tile``
     - +73.7 (+69.4)
     - +16.4 (+15.9)
     - 1.18% (1.22%)
   * - ``ring_engine_eco``
     - +32.8 (+30.8)
     - +10.2 (+12.6)
     - 1.07% (0.81%)
   * - ``gemv_tile_eco``
     - +73.7 (+68.8)
     - +16.4 (+15.9)
     - 1.18% (1.22%)
   * - ``mac_slice_1250``
     - +3.6 (+3.6)
     - +12.0 (+12.0)
     - 0.82% (0.82%)
   * - ``ring_engine_1250``
     - +67.0 (+60.2)
     - +9.6 (+12.9)
     - 0.90% (0.90%)
   * - ``gemv_tile_1250``
     - +64.1 (+35.1)
     - +16.1 (+15.7)
     - 1.21% (1.19%)
   * - ``mac_slice_compact``
     - +61.6 (+61.6)
     - +10.9 (+10.9)
     - 0.57% (0.57%)
   * - ``ring_engine_compact``
     - +101.4 (+136.5)
     - +11.3 (+12.6)
     - 0.91% (0.81%)
   * - ``gemv_tile_compact``
     - +132.8 (+117.5)
     - +15.4 (+15.3)
     - 1.42% (1.30%)

The ring engines synthesize to 10,465 cells in the frozen design (11,309 with the
early words, 9,948 in release 1.4), and the routed ring engine holds 18,128 cells at
73.6% utilization. Its drop rose from 0.81% to 1.07% against its 1.25%, an estimate
on the register files' stated power, and the cause was not traced. The ECO adds 363 cells (goal
400), removes 29 and reroutes 1,377 nets (goal 1,600). The surviving mutants are
listed in the Prawn-GEMV verification, section Surviving mutants: 93, 98 and 109 in
every ring engine, 23 and 104 in the frozen top and 24 and 105 in the other tops, and
the slice's 94, 96, 100, 106 and 107.

Own checks on P2
----------------

The four-state reset, the ring loop (4 cycles), the figures and scan-shift checks of
every level, the ECO's and the grade's and the derivative's own checks, their
equivalence, pin, hold and headroom checks and the derivative's bench all passed.
Flat timing, setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - design
     - flow's parasitics
     - sign-off's extraction
   * - frozen
     - +37.2 / +13.0
     - not run
   * - ECO
     - +33.1 / +13.0
     - not run
   * - grade
     - +51.8 / +13.1
     - +57.8 / +12.0
   * - compact
     - +65.4 / +13.1
     - +71.0 / +11.3

Every flat hold figure keeps the 10 ps of the specification's section Clock plan, the
derivative's +11.3 ps with sign-off's extraction included, so no flat hold row is
added to ``signoff/pending``. Every partition budget of the grade covers its flat
delay: the slice's ``part_*`` outputs read 261.7 ps against 290 ps, and the closest
class is the ring engine's ``scan_out*`` at 508.4 ps against 510 ps (1.6 ps). The
derivative's budgets all hold by 41.1 ps or more. The hand-off timing check passed all 96 figures of the
hand-off folders, and the tile model check passed every port group, the
``wfill_valid`` hold arc that release 1.5's layouts missed by 0.2 ps included, so the
list of open items is empty again.

.. image:: ../doc/images/ring_engine_macro_pairs_routed.png
   :width: 620
   :alt: The routed released ring engine of run P2, M6 drawn over the eight register
         files and the port strip

The released ring engine of P2 on M6, drawn by ``flow/picture.tcl``.

Not checked
-----------

``make signoff`` on a clean checkout, the release run, was not run on these layouts,
so release 1.6 is not signed off and its digests (``runs/release_1_6.sha256``, written
from the development build) have not been rebuilt from a clean clone. ``make model``
ran on the model's own working copy with the same RTL rules. The ring runs on the
ECO's and the grade's patched sources ran ``ring_link`` at ``D`` of 8 and of 24 with
skewed streams and ``link_rate``, not the whole set.
