Chunk boundaries of the ring-out port (F1 to F5, S5)
====================================================

Cause and fix
-------------

At 16-word passes the ring-out port idled three cycles at every chunk boundary. The
head chunk bank freed only once its send count was 128 and no send was in the bank
read pipeline, because the sender took the outgoing header's tag, hop and chunk number
from the head as it loaded the ring-out register. The first word of the next chunk
could issue only in the cycle after the free, so it left four cycles after the last
flit of the chunk before. Eight chunks took 1,048 cycles against 1,024 cycles of
commands. The four chunk banks absorbed the lag for the first operations, and then
operations started 1,048 cycles apart, 125.1 MACs per cycle. The testbench's ring-rate
figures measure within a chunk, so they never saw the gap.

Commit e48b083 carries the header fields beside the index and the bank select through
the send pipeline and frees the head bank in the cycle that its last word issues, by a
send or a bypass. The new testbench run ``chunk_rate`` (commit 22331ae) fails on the
RTL before the fix and passes after it:

.. code-block:: text

   before  ERROR ... operation 2: 3 idle ring-out cycles after the last flit of hop 0 (cycle 2813), expected none
           FIGURE ring_out_boundary_idle_cycles 6
           FIGURE operation_period_cycles 1048
           FIGURE macs_per_cycle_16_words 125.07
   after   FIGURE ring_out_boundary_idle_cycles 0
           FIGURE operation_period_cycles 1024
           FIGURE macs_per_cycle_16_words 128.00

The pipeline model follows the new rule, with a flit header check and a bank reuse
check, and its new variant ``pipeline_old_header`` shows what the header carry
prevents (the Prawn-GEMV model checking, section Decisions taken in the models).

The chain taps of the compact derivative's slice were held to its hold margin of
10 ps plus the guard, not to its routed margin of 13 ps, and nothing repaired after
their last pass (commit 4e22982 uses the routed margin).

Layout runs
-----------

F1 (``make signoff`` on a clean clone of 4e22982, four threads) laid out every design
again. The released partitions, the top, the ECO and the compact derivative closed.
The grade's ring engine left 62 violations at its first detailed route, metal spacing,
end-of-line and shorts on M4 to M6 at the pin edges of ``u_bank2_high`` and
``u_bank1_low``, and the extraction stopped on the shorts, because the route-again
rounds ran only after the routed hold repair:

.. code-block:: text

   [WARNING DRT-9910] 62 violations are left after 6 rounds; this layout does not close.
   [ERROR RCX-0577] 16 faults of the layout; no parasitics are kept.

F2 (commit 7ce9e4e) runs the rounds after both detailed routes, as the derivative's
route does, and the grade closed. Its metal-only change then failed to map onto the
new base:

.. code-block:: text

   metal patch: error: port read_n: no base net computes ~(rst_q & u_registers.req_q & ~u_registers.we_q)

F3 ported the change to F2's base on a separate checkout: 45 spares, the read strobe
taken from its positive net, copies of lanes 2 and 3 made again on spares, 74 nets
routed on M2 to M4, no router or DRC violation, and sign-off's frozen check passed all
17 items. It did not close. Both nets of ``lane_error_q[2]`` and ``[3]`` and the last
XOR of lane 3's parity tree are wired on M5 in the new base, and the only nets below
M5 that carry lane 3 are FAx1 outputs 26 um from the nearest spare. Of four ways to
take lane 3, the best kept every slew but read setup at SS of -19.9 ps on the base's
own ``lane_error_q[3]`` with the flow's parasitics (+2.3 ps in sign-off, against
+169.0 ps on the base), and the others broke the 320 ps slew limit. A metal-only
change cannot fix either, so F4 (commit 595d2b6) builds the grade with the lane error
bits from RTL, as the derivative does, and takes the change out of the build. Its
scripts, patch and configurations run at commit bdbceea.

F5 (commit 07eca5a) raised the compact top's routed hold margin from 17 to 19 ps to
lift the flat hold at FF with sign-off's extraction (+9.1 ps). It added hold buffers
and left that path unchanged, because the top alone already met 19 ps on it: flat
timing takes the port delays' reference from the mean clock arrival of every register,
37 ps before the fill path's gated port clock. Commit bd62573 returns the margin to
17 ps, and the figure stands as a miss.

The ECO's frozen check listed the 31 frozen cells that the ECO removed by their old
synthesis names. The mended ring engine gives them new names, 28 of them (commit
10fbc2d).

F6 (commit c29ab56) gave the grade's ``scan_en`` a budget of 400 ps after F4 read
372.4 ps, and F6 then broke the ``scan_in`` classes (586.3 ps against 560 ps in a slice,
516.1 ps against 500 ps in the ring engine). F7 raised those two and the three classes
that F6 kept by less than 20 ps, and its top then took 572.9 ps to the ring engine's
ring inputs against 420 ps, so F8 (commit c5f0785) raises only the two ``scan_in``
classes. F8 reads a slice's ``part_*`` outputs at 294.4 ps against 290 ps, and the
grade's budget check fails there:

.. code-block:: text

   u_slice1/part_data[19]: max budget 290 ps below the flat delay 294.4 ps [part_*]
   u_slice1/part_data[21]: max budget 290 ps below the flat delay 292.1 ps [part_*]
   PORT BUDGETS FAILED: 2 faults

Sign-off
--------

S5 ran ``signoff run --record`` on every configuration in the development build, one
run after each layout that it judges, from commit 22331ae (the ``chunk_rate`` run in
every bench list) to e93b338 (the grade's shift constraints). Every one of the eleven
runs ended SIGNOFF PASS, and ``runs/signoff.csv`` holds their figures.

.. code-block:: text

   SIGNOFF PASS mac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ring_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gemv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ring_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gemv_tile_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mac_slice_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ring_engine_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gemv_tile_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mac_slice_compact: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ring_engine_compact: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gemv_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       5 of 5 items passed (ring_engine_eco)


.. list-table:: Sign-off figures before (R35, release 1.3) and after (S5)
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - static drop
   * - ``mac_slice``
     - +43.6 / +43.6
     - +10.0 / +10.0
     - 0.78% / 0.78%
   * - ``ring_engine``
     - +46.2 / +52.9
     - +13.0 / +11.1
     - 0.99% / 0.81%
   * - ``gemv_tile``
     - +121.9 / +89.7
     - +16.4 / +15.1
     - 1.12% / 1.40%
   * - ``ring_engine_eco``
     - +39.9 / +47.5
     - +11.8 / +10.6
     - 0.99% / 0.81%
   * - ``gemv_tile_eco``
     - +121.9 / +89.2
     - +16.4 / +15.1
     - 1.12% / 1.39%
   * - ``mac_slice_1250``
     - +40.2 / +3.6
     - +11.4 / +12.0
     - 0.88% / 0.82%
   * - ``ring_engine_1250``
     - +51.9 / +58.1
     - +12.1 / +12.4
     - 0.90% / 0.90%
   * - ``gemv_tile_1250``
     - +76.5 / +62.7
     - +14.7 / +15.9
     - 1.38% / 1.66%
   * - ``mac_slice_compact``
     - +59.5 / +61.6
     - +10.9 / +10.9
     - 0.56% / 0.57%
   * - ``ring_engine_compact``
     - +123.6 / +138.7
     - +12.0 / +8.1
     - 0.81% / 0.89%
   * - ``gemv_tile_compact``
     - +105.7 / +108.8
     - +15.0 / +13.4
     - 1.30% / 1.43%
   * - ``ring_engine_1250_metal``, ``gemv_tile_1250_metal``
     - +51.9, +76.5 / not built
     - +13.0, +14.7 / not built
     - 0.90%, 1.38% / not built

The ring engines now synthesize to about 4% more cells (9,948 against 9,570 in the
frozen design), from the carried header fields and the bypass in the free condition.
The compact slice holds +13.5 ps at SS and +13.1 ps at FF in the flow after its chain
taps, where it held +12.0 ps at SS before. The released top's flat hold at FF is
+13.2 ps with the flow's parasitics. ``make tile_models`` passed on the hand-off
folders of the four designs (every port group within 2 ps of flat timing), and ``make
handoff_sta`` passed all 96 figures against S5's.

Not checked or not met
----------------------

* ``make signoff`` on a clean checkout of these commits was not run. A clean clone of
  337dd36 with an empty build folder rebuilt every level of the four designs and the
  ECO tile's hand-off, and ``make digests_check`` found all 22 final DEF and GDS files
  equal to release 1.4's record (about 20 minutes beside the S5 runs).
* The grade's budget check fails on two ``part_*`` pins, as above.
* The grade's slice keeps +3.6 ps of setup at SS in S5, on ``scan_in`` paths, after
  its ``scan_in`` budget grew to 610 ps (+40.2 ps in R35).
* The compact derivative's flat hold at FF with sign-off's extraction is +9.2 ps on the
  ``wfill_data`` port paths, under the Clock plan's 10 ps (F5 above).
* In the second operation of ``chunk_rate`` a sum that met the previous chunk's last
  sends in the bank read was written back, and the chunk's sends then waited for its
  128 adds: ring-out idled 125 cycles once. The run judges from the third operation on.
