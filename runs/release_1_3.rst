Release 1.3 (R35)
=================

Release 1.3 adds the compact derivative (record "Compact derivative: floorplan and
closure") to release 1.2's four designs. ``make signoff`` (``scripts/signoff_all.sh``)
ran on a fresh clone of commit 296c2c3, placed in the project's workspace so that
sign-off's lock check applies, with ``build/`` pointing at an empty folder and the
default four threads. It built the frozen tile, the lane parity ECO, the 1.25 GHz
grade's base and its metal-only change, and the compact derivative at every level
from the committed files, the hand-off of all five designs, ran ``signoff run
--release`` on all thirteen configurations, compared every final layout with release
1.2's and release 1.3's recorded digests, timed the hand-off against the sign-off
figures, compared the tile models with flat timing, and ran every own check of the
five designs. It took 104 minutes on this machine (15 cores), from 10:30 to 12:14.
Its summary, with the item lines of each sign-off run and own check left out:

.. code-block:: text

   signoff: layout_mac_slice passed in 75 s
   signoff: layout_ring_engine passed in 78 s
   signoff: layout_gemv_tile passed in 234 s
   signoff: layout_ring_engine_eco passed in 195 s
   signoff: handoff passed in 308 s
   signoff: layout_1250 passed in 475 s
   signoff: handoff_1250 passed in 78 s
   signoff: layout_1250_metal passed in 314 s
   signoff: handoff_1250_metal passed in 137 s
   signoff: layout_compact passed in 960 s
   signoff: handoff_compact passed in 85 s
   signoff: fourstate passed in 1 s
   signoff: ring_loop passed in 1 s
   signoff: flat_timing passed in 67 s
   signoff: figures_mac_slice passed in 17 s
   signoff: scan_shift_mac_slice passed in 5 s
   signoff: figures_ring_engine passed in 9 s
   signoff: scan_shift_ring_engine passed in 3 s
   signoff: figures_gemv_tile passed in 51 s
   signoff: scan_shift_gemv_tile passed in 4 s
   signoff: digests passed in 3 s
   signoff: digests_1_3 passed in 2 s
   signoff: own_checks_eco passed in 91 s
   signoff: flat_timing_eco passed in 101 s
   signoff: ring_room passed in 1 s
   signoff: ring_room_eco passed in 0 s
   signoff: flat_timing_1250 passed in 83 s
   signoff: flat_timing_handoff_1250 passed in 85 s
   signoff: port_budgets_1250 passed in 24 s
   signoff: own_checks_1250 passed in 89 s
   signoff: equivalence_1250 passed in 10 s
   signoff: top_pins_1250 passed in 3 s
   signoff: hold_1250 passed in 21 s
   signoff: headroom_1250 passed in 48 s
   signoff: own_checks_1250_metal passed in 212 s
   signoff: flat_timing_1250_metal passed in 154 s
   signoff: flat_timing_handoff_1250_metal passed in 225 s
   signoff: port_budgets_1250_metal passed in 137 s
   signoff: own_checks_compact passed in 92 s
   signoff: flat_timing_compact passed in 62 s
   signoff: flat_timing_handoff_compact passed in 97 s
   signoff: port_budgets_compact passed in 23 s
   signoff: equivalence_compact passed in 12 s
   signoff: pin_offsets_compact passed in 5 s
   signoff: hold_compact passed in 24 s
   signoff: bench_compact passed in 1466 s
   signoff: signoff_mac_slice passed in 646 s
   signoff: signoff_ring_engine passed in 446 s
   signoff: signoff_gemv_tile passed in 956 s
   signoff: signoff_ring_engine_eco passed in 846 s
   signoff: signoff_gemv_tile_eco passed in 964 s
   signoff: signoff_mac_slice_1250 passed in 959 s
   signoff: signoff_ring_engine_1250 passed in 747 s
   signoff: signoff_gemv_tile_1250 passed in 1159 s
   signoff: signoff_ring_engine_1250_metal passed in 883 s
   signoff: signoff_gemv_tile_1250_metal passed in 700 s
   signoff: signoff_mac_slice_compact passed in 1115 s
   signoff: signoff_ring_engine_compact passed in 950 s
   signoff: signoff_gemv_tile_compact passed in 1388 s
   signoff: handoff_sta passed in 335 s
   signoff: tile_models passed in 345 s
   signoff: every level and every own check passed

Every configuration passed the release bars, each with its ``record`` check against
``runs/signoff.csv`` and its ``lock`` check passed, and no step failed, so the run ends
with ``every level and every own check passed``. The sign-off runs went in three
lanes side by side (the released designs, the grade's and the derivative's), beside a
fourth lane of own checks. The layouts took less time than in R34 (``layout_1250``
475 s against 903 s); the machine's load from other work was not recorded in either
run.

Layouts
-------

The step ``digests`` found the 20 final DEF and GDS files of release 1.2's designs
equal to ``runs/release_1_2.sha256``, and the step ``digests_1_3`` found all 26 files,
the derivative's six included, equal to ``runs/release_1_3.sha256``. That record was
written before this run from the development build of run C7, whose layouts run S4
signed off with ``--record``, so R35's derivative is C7's layout byte for byte. Both
steps' self-tests failed as they must on an altered byte, a missing file and a cut
line.

Figures
-------

.. list-table:: Figures of the release run, sign-off's own
   :header-rows: 1

   * - configuration
     - setup WNS at SS
     - hold WNS at FF
     - static drop (limit)
     - power
     - routed cells
     - cell area
     - verdict with ``--release``
   * - ``mac_slice``
     - +43.6 ps
     - +10.0 ps
     - 0.78% (1.25%)
     - 42.7 mW
     - 17,763
     - 2,667 um2
     - PASS
   * - ``ring_engine``
     - +46.2 ps
     - +13.0 ps
     - 0.99% (1.25%)
     - 71.9 mW
     - 16,379
     - 2,658 um2
     - PASS
   * - ``gemv_tile``
     - +121.9 ps
     - +16.4 ps
     - 1.12% (1.75%)
     - 261.5 mW
     - 9,918
     - 1,082 um2
     - PASS
   * - ``ring_engine_eco``
     - +39.9 ps
     - +11.8 ps
     - 0.99% (1.25%)
     - 72.0 mW
     - 16,695
     - 2,694 um2
     - PASS
   * - ``gemv_tile_eco``
     - +121.9 ps
     - +16.4 ps
     - 1.12% (1.75%)
     - 261.5 mW
     - 9,918
     - 1,082 um2
     - PASS
   * - ``mac_slice_1250``
     - +40.2 ps
     - +11.4 ps
     - 0.88% (1.25%)
     - 47.0 mW
     - 16,074
     - 2,552 um2
     - PASS
   * - ``ring_engine_1250``
     - +51.9 ps
     - +12.1 ps
     - 0.90% (1.25%)
     - 79.9 mW
     - 13,437
     - 2,470 um2
     - PASS
   * - ``gemv_tile_1250``
     - +76.5 ps
     - +14.7 ps
     - 1.38% (1.75%)
     - 288.5 mW
     - 8,843
     - 1,006 um2
     - PASS
   * - ``ring_engine_1250_metal``
     - +51.9 ps
     - +13.0 ps
     - 0.90% (1.25%)
     - 79.9 mW
     - 13,437
     - 2,470 um2
     - PASS
   * - ``gemv_tile_1250_metal``
     - +76.5 ps
     - +14.7 ps
     - 1.38% (1.75%)
     - 288.5 mW
     - 8,843
     - 1,006 um2
     - PASS
   * - ``mac_slice_compact``
     - +59.5 ps
     - +10.9 ps
     - 0.56% (1.25%)
     - 42.0 mW
     - 15,597
     - 2,526 um2
     - PASS
   * - ``ring_engine_compact``
     - +123.6 ps
     - +12.0 ps
     - 0.81% (1.25%)
     - 72.1 mW
     - 13,798
     - 2,511 um2
     - PASS
   * - ``gemv_tile_compact``
     - +105.7 ps
     - +15.0 ps
     - 1.30% (1.75%)
     - 258.9 mW
     - 8,728
     - 1,020 um2
     - PASS

The grade's setup is at its 800 ps period, the others' at 888.9 ps. The tops' drop is
of VDD. Every figure of the ten configurations of release 1.2 equals R34's, and every
figure of the derivative equals S4's. The derivative's top has a die of 70,120 um2,
inside its goal of 69,000 to 70,300 um2, and its hold at SS is +34.9 ps; the slice's
hold at SS is +11.8 ps and the ring engine's +18.5 ps.

The derivative's top's sign-off report, as signoff run printed it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  rtl          6 of 6 items passed, 72 s
   PASS  crossings    7 of 7 items passed, 77 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  slack        42 of 42 items passed, 117 s
   PASS  corners      11 of 11 items passed, 117 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  clocks       16 of 16 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  constrained  19 of 19 items passed, 271 s
   PASS  sdc          21 of 21 items passed, 321 s
   PASS  routing      6 of 6 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 666 s
   PASS  power        4 of 4 items passed, 738 s
   PASS  macros       15 of 15 items passed, 739 s
   PASS  bench        14 of 14 items passed, 832 s
   PASS  gatesim      20 of 20 items passed, 949 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1383 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gemv_tile_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing
-----------

Flat timing (own check), worst slack in ps, the grade's at 800 ps; the base's, the
change's and the derivative's once with the flow's parasitics and once with the
hand-off folder's, which are extracted as sign-off extracts:

.. code-block:: text

   frozen tile                          func SS setup +63.1   func FF hold +13.2
   ECO tile                             func SS setup +39.1   func FF hold +12.3
   base, flow's parasitics              func SS setup +47.4   func FF hold +13.0
   base, hand-off parasitics            func SS setup +51.6   func FF hold +11.8
   change, flow's parasitics            func SS setup +47.4   func FF hold +13.0
   change, hand-off parasitics          func SS setup +51.6   func FF hold +11.8
   compact, flow's parasitics           func SS setup +65.4   func FF hold +13.1
   compact, hand-off parasitics         func SS setup +71.0   func FF hold +11.6

The shift mode passes at both corners in all eight sessions, and each session's
self-test failed as it must. The derivative's figures equal C7's.

Hand-off timing and tile models
-------------------------------

The step ``handoff_sta`` timed all 120 figures, three levels of the five designs in
both modes at SS and FF, in plain OpenSTA sessions with each folder's own files, and
every figure agreed with sign-off's within 1 ps plus the gap between the file's
reference pin and sign-off's pin of that corner. The derivative's largest difference
is at its top, func SS setup: 103.719 ps in the hand-off files against 105.722 ps at
sign-off, 2.003 ps with a pin gap of 2.00 ps, so an allowance of 3.00 ps. Which path
ends that figure was not read.

The step ``tile_models`` compared every port arc of the tile models of the five
folders at SS, TT and FF with flat timing of the same folder (the integration notes,
section Model check): all 60 port groups of every folder and corner are within 2 ps,
with no fault, the derivative's included, and its self-tests failed as they must.

Own checks of the derivative
----------------------------

The steps ``own_checks_compact`` to ``bench_compact`` passed: four-state after each
reset, the ring loop, the parity rules at the ring engine's ports with the lane error
bits, scan shift through every chain, no cell with two inputs on one signal net,
flat timing with both extractions, every partition port's budget covering its flat
delay, the placed slice and ring engine proved equal to the derivative's RTL, all 891
signal pins on their released edges in their released order with 756 north pins at
their released offsets from ``clk`` (self-test: a pin shifted by 0.048 um fails), the
hold chains, and the locked testbench with the parity and lane error patches on the
derivative's RTL, ``lane_errors`` included (0 failed).

Not checked
-----------

The tops' DRC deck ran on its usual sample windows in each top run. There is no flat
drop analysis. The derivative's slice density was measured at placement only.
