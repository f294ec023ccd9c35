Release 1.0 (R28)
=================

``make signoff`` (``scripts/signoff_all.sh``) ran on a fresh clone of commit 0fc84c3,
with ``build/`` pointing at an empty folder. It built both designs at every level from
the committed files: the frozen partitions and top to GDS, the lane parity ECO on the
routed frozen ring engine, the ECO tile's merged GDS and the hand-off of both designs.
It then ran ``signoff run --release`` on all five configurations, partitions first,
and every own check of both designs. It took 68.5 minutes on this machine.
Its summary, with the checks that passed left out:

.. code-block:: text

   signoff: layout_mac_slice passed in 76 s
   signoff: layout_ring_engine passed in 128 s
   signoff: layout_gemv_tile passed in 351 s
   signoff: layout_ring_engine_eco passed in 252 s
   signoff: handoff passed in 265 s
   signoff: signoff_mac_slice passed in 387 s
   signoff:   SIGNOFF PASS mac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_ring_engine passed in 364 s
   signoff:   SIGNOFF PASS ring_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_gemv_tile passed in 740 s
   signoff:   SIGNOFF PASS gemv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff_ring_engine_eco passed in 532 s
   signoff:   SIGNOFF PASS ring_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff_gemv_tile_eco FAILED in 797 s
   signoff:   SIGNOFF FAIL gemv_tile_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
   signoff: fourstate passed in 1 s
   signoff: ring_loop passed in 1 s
   signoff: flat_timing passed in 58 s
   signoff: figures_mac_slice passed in 8 s
   signoff: scan_shift_mac_slice passed in 2 s
   signoff: figures_ring_engine passed in 5 s
   signoff: scan_shift_ring_engine passed in 2 s
   signoff: figures_gemv_tile passed in 26 s
   signoff: scan_shift_gemv_tile passed in 4 s
   signoff: own_checks_eco passed in 59 s
   signoff: flat_timing_eco passed in 52 s
   signoff: ring_room passed in 0 s
   signoff: ring_room_eco passed in 0 s

Four of the five configurations passed the release bars: ``mac_slice``,
``ring_engine``, ``gemv_tile`` and ``ring_engine_eco``, each with its ``record`` check
within 2% of ``runs/signoff.csv``. ``gemv_tile_eco`` passed 30 checks and failed only
``frozen``, which stopped at once, as in E1:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The ECO leaves the top's layout exactly as it was, and the command refuses to compare
a layout with itself. The item stands in ``signoff/pending`` as a tool item, which a
release does not accept. ``make eco_tile_frozen``, run in ``own_checks_eco``, held the
ECO tile's DEF and the ECO ring engine's abstract to the frozen files byte for byte
and passed. Every own check of both designs passed, and the ECO ring engine's room
holds its 333 placed cells on 2,665 of 13,640 sites.

Every DEF of the run equals, byte for byte, the one of the closure run R27 (frozen
levels) and of E1 (ECO ring engine), so the figures of those records hold for R28.

.. list-table:: Figures of the release run, sign-off's own unless marked
   :header-rows: 1

   * - figure
     - ``mac_slice``
     - ``ring_engine``
     - ``gemv_tile``
     - ``ring_engine_eco``
     - ``gemv_tile_eco``
   * - setup WNS at SS
     - +43.6 ps
     - +46.2 ps
     - +121.9 ps
     - +39.9 ps
     - +121.9 ps
   * - hold WNS at FF
     - +10.0 ps
     - +13.0 ps
     - +16.4 ps
     - +11.8 ps
     - +16.4 ps
   * - static drop (limit)
     - 0.78% (1.25%)
     - 0.99% (1.25%)
     - 1.12% (1.75%)
     - 0.99% (1.25%)
     - 1.12% (1.75%)
   * - power
     - 42.7 mW
     - 71.9 mW
     - 261.5 mW
     - 72.0 mW
     - 261.5 mW
   * - routed standard cells
     - 17,763
     - 16,379
     - 9,918
     - 16,695
     - 9,918
   * - cell area
     - 2,667 um2
     - 2,658 um2
     - 1,082 um2
     - 2,694 um2
     - 1,082 um2
   * - verdict with ``--release``
     - PASS
     - PASS
     - PASS
     - PASS
     - FAIL (``frozen``, a tool item)

Flat timing (own check, R28's ``flat_timing`` and ``flat_timing_eco`` steps): the
frozen tile meets setup by +63.1 ps at SS and hold by +13.2 ps at FF, and the ECO tile
by +39.1 ps at SS and +12.3 ps at FF. Both worst setup paths cross ``u_ring``. The
summaries of the two steps give, in ps:

.. code-block:: text

   frozen tile (build/flat/run/summary.txt)
   mode   corner  setup WNS   setup TNS  hold WNS    hold TNS
   func   slow         63.1         0.0      31.8         0.0
   func   fast        255.0         0.0      13.2         0.0
   shift  slow        609.8         0.0      31.8         0.0
   shift  fast        739.1         0.0      13.2         0.0

   ECO tile (build/flat_eco/run/summary.txt)
   mode   corner  setup WNS   setup TNS  hold WNS    hold TNS
   func   slow         39.1         0.0      31.1         0.0
   func   fast        254.7         0.0      12.3         0.0
   shift  slow        609.8         0.0      31.1         0.0
   shift  fast        739.1         0.0      12.3         0.0

Not checked: the top's DRC deck ran on its usual 160 of 800 windows in each top run.

Release 1.0.1 removed the ECO tile's ``[frozen]`` table, after which its release run
passes (record "Release 1.0.1 (R29)").
