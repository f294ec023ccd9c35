Release 1.0.1 (R29)
===================

``make signoff`` (``scripts/signoff_all.sh``) ran on a fresh clone of commit 0cfdb29,
with ``build/`` pointing at an empty folder. It built both designs at every level from
the committed files, the lane parity ECO on the routed frozen ring engine and the
hand-off of both designs, ran ``signoff run --release`` on all five configurations,
timed the hand-off against the sign-off figures, and ran every own check of both
designs. It took 72.7 minutes on this machine. Its summary, with the checks that
passed left out:

.. code-block:: text

   signoff: layout_mac_slice passed in 142 s
   signoff: layout_ring_engine passed in 161 s
   signoff: layout_gemv_tile passed in 299 s
   signoff: layout_ring_engine_eco passed in 253 s
   signoff: handoff passed in 391 s
   signoff: signoff_mac_slice passed in 361 s
   signoff:   SIGNOFF PASS mac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_ring_engine passed in 344 s
   signoff:   SIGNOFF PASS ring_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_gemv_tile passed in 735 s
   signoff:   SIGNOFF PASS gemv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff_ring_engine_eco passed in 526 s
   signoff:   SIGNOFF PASS ring_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff_gemv_tile_eco passed in 818 s
   signoff:   SIGNOFF PASS gemv_tile_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: handoff_sta passed in 165 s
   signoff: fourstate passed in 1 s
   signoff: ring_loop passed in 0 s
   signoff: flat_timing passed in 39 s
   signoff: figures_mac_slice passed in 5 s
   signoff: scan_shift_mac_slice passed in 1 s
   signoff: figures_ring_engine passed in 4 s
   signoff: scan_shift_ring_engine passed in 2 s
   signoff: figures_gemv_tile passed in 19 s
   signoff: scan_shift_gemv_tile passed in 2 s
   signoff: own_checks_eco passed in 49 s
   signoff: flat_timing_eco passed in 46 s
   signoff: ring_room passed in 0 s
   signoff: ring_room_eco passed in 0 s
   signoff: every level and every own check passed

All five configurations passed the release bars, each with its ``record`` check
within 2% of ``runs/signoff.csv`` and its ``lock`` check passed. ``gemv_tile_eco`` no
longer carries a ``[frozen]`` table, so its frozen check reads
``N/A frozen the configuration freezes nothing``. Its top-level layout is the frozen
top's file, and ``make eco_tile_frozen`` (in ``own_checks_eco``) showed it unchanged:

.. code-block:: text

   eco tile: build/gemv_tile_eco/8_final.def equals build/gemv_tile/8_final.def
   eco tile: build/views_eco/ring_engine.lef equals build/views/ring_engine.lef
   eco tile: self-test passed, a copy with one changed byte differs

Every DEF of the run equals, byte for byte, the one of R28 (release 1.0), and so of
the closure run R27 and of E1. The GDS files differ from R28's, because the streams
now write no timestamps. The working tree stayed clean.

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
     - PASS

Flat timing (own check, R29's ``flat_timing`` and ``flat_timing_eco`` steps): the
frozen tile meets setup by +63.1 ps at SS and hold by +13.2 ps at FF, and the ECO tile
by +39.1 ps at SS and +12.3 ps at FF:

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

Hand-off timing
---------------

The hand-off's constraints now read without the sign-off command, its SPEF is
extracted as sign-off extracts, and the partitions' timing models are named
``_ss``, ``_tt`` and ``_ff`` like the tile's (the integration notes, sections
Constraints and Parasitics). The step ``handoff_sta`` timed all 48 figures, three
levels of both designs in both modes at SS and FF, in plain OpenSTA sessions with
each folder's own files, and every figure agreed with sign-off's within 1 ps plus the
gap between the file's reference pin and sign-off's pin of that corner. The worst
rows, in ps:

.. code-block:: text

   design level       config          mode  corner check   hand-off   sign-off    diff   pin  verdict
   frozen ring_engine ring_engine     func  SS     setup     47.889     46.232  +1.657  1.87  ok
   frozen ring_engine ring_engine     func  SS     hold      23.267     21.400  +1.867  1.87  ok
   frozen ring_engine ring_engine     func  FF     setup    117.574    116.434  +1.140  1.14  ok
   frozen gemv_tile   gemv_tile       func  SS     setup    120.732    121.929  -1.197  1.22  ok
   eco    ring_engine ring_engine_eco func  SS     setup     39.801     39.900  -0.099  0.10  ok

The other 43 figures differ by less than 1 ps, and the worst hold of every level at
FF, where the hold margins are thinnest, equals sign-off's to 0.001 ps except the
slice's (+0.647 ps against a pin gap of 0.88 ps). The step in ``make signoff`` runs
without its self-test. The self-test (``HANDOFF_SELF_TEST=1``, one input budget of the
slice 50 ps higher) was run once more on the build of R29 after the run, and failed as
it must, while the 48 figures passed again:

.. code-block:: text

   handoff_sta: self-test: frozen mac_slice   mac_slice       func  SS     setup     -6.518     43.572 -50.090  0.11  FAIL
   handoff_sta: self-test caught: 1 of 2 figures beyond the limit with one input budget 50 ps higher

Not checked: the top's DRC deck ran on its usual 160 of 800 windows in each top run.
The tile's own timing models (``gemv_tile_ss.lib`` and the rest) are written by the
layout tool's timer, whose SS session in this run read the frozen top's setup as
+97.7 ps against sign-off's +121.9 ps, and they were not compared with sign-off.
