Release 1.2 (R34)
=================

``make signoff`` (``scripts/signoff_all.sh``) ran on a fresh clone of commit 9376fdd,
placed in the project's workspace so that sign-off's lock check applies, with
``build/`` pointing at an empty folder and the default four threads. It built the
frozen tile, the lane parity ECO, the 1.25 GHz grade's base with its spare cells and
the metal-only change of its ring engine at every level from the committed files, the
hand-off of all four designs, ran ``signoff run --release`` on all ten
configurations, timed the hand-off against the sign-off figures, compared the tile
models with flat timing, and ran every own check of the four designs. It took
181 minutes on this machine (15 cores). Its summary, with the item lines of each
sign-off run and own check left out:

.. code-block:: text

   signoff: layout_mac_slice passed in 122 s
   signoff: layout_ring_engine passed in 149 s
   signoff: layout_gemv_tile passed in 393 s
   signoff: layout_ring_engine_eco passed in 416 s
   signoff: handoff passed in 628 s
   signoff: layout_1250 passed in 903 s
   signoff: handoff_1250 passed in 110 s
   signoff: layout_1250_metal passed in 453 s
   signoff: handoff_1250_metal passed in 266 s
   signoff: fourstate passed in 1 s
   signoff: ring_loop passed in 0 s
   signoff: flat_timing passed in 124 s
   signoff: figures_mac_slice passed in 23 s
   signoff: scan_shift_mac_slice passed in 6 s
   signoff: figures_ring_engine passed in 16 s
   signoff: scan_shift_ring_engine passed in 4 s
   signoff: figures_gemv_tile passed in 65 s
   signoff: scan_shift_gemv_tile passed in 7 s
   signoff: digests passed in 6 s
   signoff: own_checks_eco passed in 127 s
   signoff: flat_timing_eco passed in 133 s
   signoff: ring_room passed in 1 s
   signoff: ring_room_eco passed in 1 s
   signoff: flat_timing_1250 passed in 111 s
   signoff: flat_timing_handoff_1250 passed in 164 s
   signoff: port_budgets_1250 passed in 58 s
   signoff: own_checks_1250 passed in 172 s
   signoff: equivalence_1250 passed in 25 s
   signoff: top_pins_1250 passed in 7 s
   signoff: hold_1250 passed in 48 s
   signoff: headroom_1250 passed in 72 s
   signoff: own_checks_1250_metal passed in 322 s
   signoff: flat_timing_1250_metal passed in 232 s
   signoff: flat_timing_handoff_1250_metal passed in 224 s
   signoff: port_budgets_1250_metal passed in 159 s
   signoff: signoff_mac_slice passed in 911 s
   signoff:   SIGNOFF PASS mac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_ring_engine passed in 689 s
   signoff:   SIGNOFF PASS ring_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_gemv_tile passed in 1566 s
   signoff:   SIGNOFF PASS gemv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff_ring_engine_eco passed in 980 s
   signoff:   SIGNOFF PASS ring_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff_gemv_tile_eco passed in 1721 s
   signoff:   SIGNOFF PASS gemv_tile_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff_mac_slice_1250 passed in 1285 s
   signoff:   SIGNOFF PASS mac_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_ring_engine_1250 passed in 736 s
   signoff:   SIGNOFF PASS ring_engine_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_gemv_tile_1250 passed in 1737 s
   signoff:   SIGNOFF PASS gemv_tile_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff_ring_engine_1250_metal passed in 1041 s
   signoff:   SIGNOFF PASS ring_engine_1250_metal: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   signoff: signoff_gemv_tile_1250_metal passed in 1633 s
   signoff:   SIGNOFF PASS gemv_tile_1250_metal: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: handoff_sta passed in 527 s
   signoff: tile_models passed in 491 s
   signoff: every level and every own check passed

Every configuration passed the release bars, each with its ``record`` check within 2%
of ``runs/signoff.csv`` and its ``lock`` check passed. Every own check passed, the
model check included, so the run ends with ``every level and every own check
passed``. The sign-off runs went in two lanes side by side (the released designs and
the grade's), beside a third lane of own checks, so each sign-off run took longer than
it would alone (``mac_slice`` 911 s here against 543 s in R32). The whole target took
181 minutes against R32's 147 for eight configurations.

Layouts
-------

Every final DEF and GDS of R34 equals, byte for byte, the same file of the development
build from which the base and the change were signed off with ``--record`` (run S3,
record "Spare cells in the grade's base and the lane error bits"), and the released
designs' ten files equal release 1.1's recorded digests (the step ``digests``). The
change's tile DEF is the base tile's DEF, because its top is the base's top.

The mask list of the change, from the step ``handoff_1250_metal``, shows only wire and
via layers below M5 drawn anew, for the ring engine and for the merged tile alike:

.. code-block:: text

   mask list: 7 of 36 layers differ
   layer              number  XOR area (um2)   shapes
   M1 drawing           19/0          0.0000      184
   M2 drawing           20/0          2.6092      937
   V1 drawing           21/0          0.0596      184
   V2 drawing           25/0          0.1128      348
   M3 drawing           30/0          9.2965     1013
   V3 drawing           35/0          0.1197      277
   M4 drawing           40/0         11.5811      421
   mask list: masks with a drawn change: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing
   mask list: shapes differ with no change of area on: M1 drawing

The M1 shapes are V1 enclosures that lie inside the cells' pins, so M1 adds no area.

.. image:: ../doc/images/gemv_tile_1250_base_spares.png
   :width: 640
   :alt: The base's top with its six spare groups at the register port, the sequencer,
         the fill path and the spread

.. image:: ../doc/images/ring_engine_1250_metal_spares.png
   :width: 640
   :alt: The change's ring engine with its nine spare groups, the 41 spares that the
         change uses in red

The pictures are drawn from R34's DEFs by ``scripts/spares_picture.py``, and equal
those of S3's layouts.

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

The grade's setup is at its 800 ps period, the others' at 888.9 ps. The tops' drop is
of VDD. The change's ring engine has the base's cells, so its cell count and area are
the base's. Sign-off's frozen check held it to the base's layout, 17 of 17 items
passed: ``base_layers``, ``placement``, ``clock_tree``, ``pins``, ``pin_order``,
``outline`` and every layer from V4 to V9 with 0 changes each, and no cell added,
removed, resized or moved, with 66 nets routed again.

The change's ring engine's sign-off report, as signoff run printed it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  macros       7 of 7 items passed, 87 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 95 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  corners      11 of 11 items passed, 110 s
   PASS  frozen       17 of 17 items passed, 140 s
   PASS  crossings    2 of 2 items passed, 158 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  routing      6 of 6 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  exceptions   3 of 3 items passed, 370 s
   PASS  constrained  19 of 19 items passed, 370 s
   PASS  clocks       10 of 10 items passed, 370 s
   PASS  sdc          20 of 20 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  bench        13 of 13 items passed, 905 s
   PASS  coverage     3 of 3 items passed, 943 s
   PASS  rtl          6 of 6 items passed, 978 s
   PASS  gatesim      20 of 20 items passed, 979 s
   PASS  drc          3 of 3 items passed, 989 s
   PASS  power        3 of 3 items passed, 994 s
   PASS  ir           2 of 2 items passed, 1027 s
   PASS  mutants      2 of 2 items passed, 1035 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ring_engine_1250_metal: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults


Flat timing (own check, the steps ``flat_timing`` to
``flat_timing_handoff_1250_metal``), worst slack in ps; the grade's at 800 ps, once
with the flow's parasitics and once with the hand-off folder's, which are extracted as
sign-off extracts:

.. code-block:: text

   frozen tile                          func SS setup +63.1   func FF hold +13.2
   ECO tile                             func SS setup +39.1   func FF hold +12.3
   base, flow's parasitics              func SS setup +47.4   func FF hold +13.0
   base, hand-off parasitics            func SS setup +51.6   func FF hold +11.8
   change, flow's parasitics            func SS setup +47.4   func FF hold +13.0
   change, hand-off parasitics          func SS setup +51.6   func FF hold +11.8

The shift mode passes at both corners in all six sessions. The released tiles'
figures equal R32's, and the base's and the change's equal those of S3's layouts.

Layout digests
--------------

``runs/release_1_2.sha256`` holds the SHA-256 digests of the final DEF and GDS of the
ten configurations, 20 files, written from R34's build folder by
``make digests_record DIGESTS=runs/release_1_2.sha256``. The ten files of the released
designs equal release 1.1's digests. ``make digests_check`` compares a build folder
with release 1.2's digests by default (the Prawn-GEMV own checks, section Layout
digests).

.. list-table:: Digests of the final layouts of release 1.2
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/mac_slice/8_final.def``
     - ``902f780f30affe2103363bbd9f50998a1c892e9939b460c8992a6af1441305f3``
   * - ``build/ring_engine/8_final.def``
     - ``21024658d977ca232e28ea521deccdf9456cc1f766a6053741575d1589319131``
   * - ``build/gemv_tile/8_final.def``
     - ``aea1b2d1bbe08965a3ff110608a9334551abda6c4a63bb3462d10840a9bd5255``
   * - ``build/ring_engine_eco/8_final.def``
     - ``f2e979e1440becfab11aa7033705224daf3eaae0f983989165ff40e67dc4c334``
   * - ``build/gemv_tile_eco/8_final.def``
     - ``aea1b2d1bbe08965a3ff110608a9334551abda6c4a63bb3462d10840a9bd5255``
   * - ``build/g1250/build/mac_slice/8_final.def``
     - ``e94c7cc19b6122b4a50ecb3db58cb570816a4c2524ed7d5a6b3084b298b3a61d``
   * - ``build/g1250/build/ring_engine/8_final.def``
     - ``442f774c5a2683d4bbc93bda4d9cbe15a7f339f5b0762c217d9d67444c91ec2e``
   * - ``build/g1250/build/gemv_tile/8_final.def``
     - ``fdcda89fff0a586dcb8892f7f81ad217d5522f05dcd072ea6e68e4090dccdafe``
   * - ``build/g1250/build/ring_engine_metal/8_final.def``
     - ``52ea4c04bf35dd2327277300517fb1e0d9d1018a5837bf9eba898f6dee229043``
   * - ``build/g1250/build/gemv_tile_metal/8_final.def``
     - ``fdcda89fff0a586dcb8892f7f81ad217d5522f05dcd072ea6e68e4090dccdafe``
   * - ``build/mac_slice/8_final.gds``
     - ``789783b8efb4f0d4d65d9598f2bbd9c6d81cedc8cb0ade5d4c0a01c50236bf96``
   * - ``build/ring_engine/8_final.gds``
     - ``f6e15b378eaea32355d1574f43f44b08a1aa6f6a753c0a132dcf11a99a32cd8a``
   * - ``build/gemv_tile/8_final.gds``
     - ``2236c67e68e574063a1c494a584462b4c96e3bebfbb257897cdca4bc6d68c5fc``
   * - ``build/ring_engine_eco/8_final.gds``
     - ``ef3311c394de7ae4549b9bc8027515ed1725036f300ab7af6780249cc8b6fa12``
   * - ``build/gemv_tile_eco/8_final.gds``
     - ``73baaf43e5b82eac5dddc3100e78d0efcadaad6ddb2a40765ac67b65fb12ca2b``
   * - ``build/g1250/build/mac_slice/8_final.gds``
     - ``132fec09f94be6930458c8dc61af1371bfff8c7034908d202e4392102ed078d8``
   * - ``build/g1250/build/ring_engine/8_final.gds``
     - ``a19f8a2917cdea53b6fac1940737f2671438ef3e7eb0a7d76aeeee4daf899548``
   * - ``build/g1250/build/gemv_tile/8_final.gds``
     - ``944846259f9712570267be6708899ad5786035ccd08a1647bf4da9aaec36fd75``
   * - ``build/g1250/build/ring_engine_metal/8_final.gds``
     - ``e75d56faf93849414f85d2e2eded7962e864193a75c6dc9087a61ab53697e120``
   * - ``build/g1250/build/gemv_tile_metal/8_final.gds``
     - ``ee20d358a8c9fb12aa03fed0805dc00a453f7307cd5b732c2d4cd93d9d791c2e``

Hand-off timing
---------------

The step ``handoff_sta`` timed all 96 figures, three levels of the four designs in
both modes at SS and FF, in plain OpenSTA sessions with each folder's own files, and
every figure agreed with sign-off's within 1 ps plus the gap between the file's
reference pin and sign-off's pin of that corner. Its table equals, line for line, the
table of the same step on the development build of S3's layouts. The largest
difference of each design, in ps:

.. code-block:: text

   design     level       config           mode  corner check   hand-off   sign-off    diff   pin  verdict
   frozen     ring_engine ring_engine      func  SS     hold      23.267     21.400  +1.867  1.87  ok
   eco        gemv_tile   gemv_tile_eco    func  SS     setup    120.732    121.929  -1.197  1.22  ok
   grade_1250 ring_engine ring_engine_1250 func  SS     hold      17.182     18.293  -1.111  1.11  ok
   grade_1250_metal gemv_tile gemv_tile_1250_metal func SS hold   35.578     36.395  -0.817  0.82  ok

The change's rows for the slice and the top equal the base's. Its ring engine's rows
differ from the base's by less than 1 ps, the largest at FF hold (12.700 against
12.470 ps in the hand-off files, 13.004 against 12.074 ps at sign-off). Which paths
end those figures was not read. The step runs without its self-test,
which was last seen to fail on its planted fault in R29's record.

Tile models
-----------

The step ``tile_models`` compared every port arc of the tile models of the four
folders at SS, TT and FF with flat timing of the same folder (the integration notes,
section Model check), in 491 s. Its self-tests failed as they must, and all 60 port
groups of every folder and corner are within 2 ps, with no fault:

.. code-block:: text

   tile_models: grade_1250 SS: 60 port groups, 0 faults
   tile_models: grade_1250 TT: 60 port groups, 0 faults
   tile_models: grade_1250 FF: 60 port groups, 0 faults
   tile_models: grade_1250_metal SS: 60 port groups, 0 faults
   tile_models: grade_1250_metal TT: 60 port groups, 0 faults
   tile_models: grade_1250_metal FF: 60 port groups, 0 faults
   TILE MODELS PASSED: every port group within 2 ps of flat timing

The released designs' models agree within 1.5 ps on clock-to-output times and 0.3 ps
on setup and hold arcs, as in R32. The base's and the change's agree within 0.9 ps and
0.6 ps. The hold arc of ``wfill_valid``, which failed in release 1.1, now reads
-0.0, +0.1 and +0.0 ps at SS, TT and FF, since the base's netlists hold no cell with
two inputs on one net.

Own checks
----------

Every other own check passed. Of the base (steps ``own_checks_1250`` to
``headroom_1250``): four-state after each reset, the ring loop at 4 cycles, the parity
rules at the ring engine's ports, scan shift through every chain of the three routed
netlists, SLVT 11.96%, 0.53% and 14.21% of the levels' cells and 10.41% flat (limit
25%), flat utilization 52.3%, the placed slice and ring engine proved equal to the
base's RTL, the top pins equal to the released top's, and every partition port's
budget covering its flat delay. The spare flops' clock arrivals lie inside sign-off's
window for port registers (44 in each slice, 36 in the ring engine, 24 at the top),
and the unread ring-engine inputs ``rb_wdata[3]`` and ``rb_wdata[4]`` arrive at 204.9
and 190.6 ps against their class's 380 ps. The hold buffers count 1,002 in the slice,
1,205 in the ring engine and 1,554 at the top, as in S3. Of the change (steps
``own_checks_1250_metal`` to ``port_budgets_1250_metal``): the same checks on its
netlists and layout, no cell with two inputs on one net, flat timing with both
extractions, and its port budgets.

The parity check with the lane error bits (``--lane-bits``) and the spares picture's
self-test were added after commit 9376fdd, so R34 did not run them. Both ran on the
development build of the same layouts (the Prawn-GEMV own checks, sections Parity
rules at the ring engine's ports and Spares picture).

Not checked
-----------

The tops' DRC deck ran on its usual 160 of 800 windows in each top run. There is no
flat drop analysis.
