Release 1.1 (R32)
=================

``make signoff`` (``scripts/signoff_all.sh``) ran on a fresh clone of commit f25a021,
with ``build/`` pointing at an empty folder and the default four threads. It built the
frozen tile, the lane parity ECO and the 1.25 GHz grade at every level from the
committed files, the hand-off of all three designs, ran ``signoff run --release`` on
all eight configurations, timed the hand-off against the sign-off figures, compared
the tile models with flat timing, and ran every own check of the three designs. It took
147 minutes on this machine (15 cores). Its summary, with the checks that passed
left out:

.. code-block:: text

   signoff: layout_mac_slice passed in 76 s
   signoff: layout_ring_engine passed in 98 s
   signoff: layout_gemv_tile passed in 261 s
   signoff: layout_ring_engine_eco passed in 231 s
   signoff: handoff passed in 388 s
   signoff: layout_1250 passed in 501 s
   signoff: handoff_1250 passed in 129 s
   signoff: signoff_mac_slice passed in 543 s
   signoff:   SIGNOFF PASS mac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_ring_engine passed in 407 s
   signoff:   SIGNOFF PASS ring_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_gemv_tile passed in 1092 s
   signoff:   SIGNOFF PASS gemv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff_ring_engine_eco passed in 547 s
   signoff:   SIGNOFF PASS ring_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff_gemv_tile_eco passed in 1014 s
   signoff:   SIGNOFF PASS gemv_tile_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff_mac_slice_1250 passed in 610 s
   signoff:   SIGNOFF PASS mac_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_ring_engine_1250 passed in 570 s
   signoff:   SIGNOFF PASS ring_engine_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_gemv_tile_1250 passed in 1061 s
   signoff:   SIGNOFF PASS gemv_tile_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: handoff_sta passed in 279 s
   signoff: tile_models FAILED in 455 s, see build/signoff_all/tile_models.log
   signoff: fourstate passed in 1 s
   signoff: ring_loop passed in 1 s
   signoff: flat_timing passed in 64 s
   signoff: figures_mac_slice passed in 10 s
   signoff: scan_shift_mac_slice passed in 2 s
   signoff: figures_ring_engine passed in 7 s
   signoff: scan_shift_ring_engine passed in 2 s
   signoff: figures_gemv_tile passed in 27 s
   signoff: scan_shift_gemv_tile passed in 3 s
   signoff: own_checks_eco passed in 59 s
   signoff: flat_timing_eco passed in 56 s
   signoff: ring_room passed in 0 s
   signoff: ring_room_eco passed in 1 s
   signoff: flat_timing_1250 passed in 57 s
   signoff: flat_timing_handoff_1250 passed in 71 s
   signoff: port_budgets_1250 passed in 25 s
   signoff: own_checks_1250 passed in 68 s
   signoff: equivalence_1250 passed in 11 s
   signoff: top_pins_1250 passed in 5 s
   signoff: hold_1250 passed in 20 s
   signoff: headroom_1250 passed in 45 s
   signoff: FAILED: tile_models

The first run of this commit, R31, was cut off by a restart of the machine while the
grade's sign-off ran. Every step that it had finished passed, and R32 ran the whole
target again from an empty build folder.

Every configuration passed the release bars, each with its ``record`` check within 2%
of ``runs/signoff.csv`` and its ``lock`` check passed. Every own check passed but the
model check, which fails on one arc of the grade's tile models (section Tile models),
so the run ends with ``FAILED: tile_models``. The figures of the released
designs equal R29's, and the grade's equal G10's, to the last digit that sign-off
reports.

Layouts
-------

R29's build folder did not survive the restart, and no digest of its DEFs had been
committed. The released designs' layouts were therefore built once more from a fresh
clone of release 1.0.1's commit 0cfdb29 on this machine, with the same four threads
and the same steps as R29 (``make final views picture`` of each partition,
``make gemv_tile-final gemv_tile-picture-routed`` and ``make eco_layout``). Every DEF
of R32's released designs equals that rebuild's byte for byte:

.. code-block:: text

   cmp r29/mac_slice/8_final.def       r32/mac_slice/8_final.def        equal
   cmp r29/ring_engine/8_final.def     r32/ring_engine/8_final.def      equal
   cmp r29/gemv_tile/8_final.def       r32/gemv_tile/8_final.def        equal
   cmp r29/ring_engine_eco/8_final.def r32/ring_engine_eco/8_final.def  equal

Before the restart, R31 had found the grade's DEFs equal to those of G10. G10's build
did not survive the restart either, so R32's grade DEFs were not compared with a file;
their sign-off figures equal G10's records.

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
     - +24.3 ps
     - +10.3 ps
     - 1.07% (1.25%)
     - 46.8 mW
     - 15,532
     - 2,507 um2
     - PASS
   * - ``ring_engine_1250``
     - +54.3 ps
     - +12.4 ps
     - 0.90% (1.25%)
     - 79.9 mW
     - 13,384
     - 2,416 um2
     - PASS
   * - ``gemv_tile_1250``
     - +54.8 ps
     - +15.8 ps
     - 1.51% (1.75%)
     - 287.8 mW
     - 9,210
     - 1,011 um2
     - PASS

The grade's setup is at its 800 ps period, the others' at 888.9 ps. The tops' drop is
of VDD.

Flat timing (own check, the steps ``flat_timing``, ``flat_timing_eco``,
``flat_timing_1250`` and ``flat_timing_handoff_1250``), worst slack in ps; the grade's
at 800 ps, once with the flow's parasitics and once with the hand-off folder's, which
are extracted as sign-off extracts:

.. code-block:: text

   frozen tile                  func SS setup +63.1   func FF hold +13.2
   ECO tile                     func SS setup +39.1   func FF hold +12.3
   grade, flow's parasitics     func SS setup +48.1   func FF hold +13.1
   grade, hand-off parasitics   func SS setup +43.6   func FF hold +10.3

Every figure equals R29's for the released tiles and G10's for the grade. The shift
mode passes at both corners in all four sessions. Clock skew over the grade's tile is
38.0 ps at SS.

Layout digests
--------------

``runs/release_1_1.sha256`` holds the SHA-256 digests of the final DEF and GDS of all
eight configurations. They were computed from run R32's build of f25a021, and every
one matches an independent rebuild of the same commit on another machine. The ECO
tile's DEF has the frozen tile's digest, because its top is the frozen top's layout.
Its GDS differs, because it holds the ECO ring engine. You can compare a build folder
with them with ``make digests_check DIGESTS=runs/release_1_1.sha256`` (the
Prawn-GEMV own checks, section Layout digests).

.. list-table:: Digests of the final layouts of release 1.1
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
     - ``b897106950e102fd0929aacd94dcbd4138f8a2d9b068276f022d9cfb49346fb2``
   * - ``build/g1250/build/ring_engine/8_final.def``
     - ``8fe2cd3e3a5892c676b4df608b907079f5252124735e998ff3a46abe43ff3474``
   * - ``build/g1250/build/gemv_tile/8_final.def``
     - ``789c55e43a81ca54e16762968d6e2bb9ecc2bce47d7bb0a6e468d2913c6e30d6``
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
     - ``438b1723dda6bebbddea2e16d1bd3676b1f909bd52977c1448bdbbce84a37858``
   * - ``build/g1250/build/ring_engine/8_final.gds``
     - ``6607bce6809001db2410b6e65145c4f0c41dfc351b8a04dcb6443105f49df6dd``
   * - ``build/g1250/build/gemv_tile/8_final.gds``
     - ``13bedc57285d1d893121153aeb1b05b83b86b91bcfc99290e981a4204c799ae4``

Hand-off timing
---------------

The step ``handoff_sta`` timed all 72 figures, three levels of the three designs in
both modes at SS and FF, in plain OpenSTA sessions with each folder's own files, and
every figure agreed with sign-off's within 1 ps plus the gap between the file's
reference pin and sign-off's pin of that corner. The rows of the released designs
equal R29's. The grade's rows that differ by more than 1 ps, in ps:

.. code-block:: text

   design     level       config           mode  corner check   hand-off   sign-off    diff   pin  verdict
   grade_1250 mac_slice   mac_slice_1250   func  SS     setup     23.002     24.323  -1.321  1.45  ok
   grade_1250 mac_slice   mac_slice_1250   func  SS     hold      19.120     20.569  -1.449  1.45  ok
   grade_1250 ring_engine ring_engine_1250 func  SS     hold      15.939     17.922  -1.983  2.35  ok
   grade_1250 ring_engine ring_engine_1250 func  FF     setup    105.449    104.390  +1.059  1.36  ok
   grade_1250 gemv_tile   gemv_tile_1250   func  SS     hold      30.302     32.025  -1.723  1.72  ok

The shift rows repeat the functional ones where a functional path is the worst. The
worst hold of every level of the grade at FF equals sign-off's to 0.001 ps. The step
runs without its self-test, which was last seen to fail on its planted fault in R29's
record.

Tile models
-----------

The step ``tile_models`` compared every port arc of the tile models of the three
folders at SS, TT and FF with flat timing of the same folder (the integration notes,
section Model check), in 455 s. Its self-tests failed as they must. The released
designs' models agree within 1.5 ps on clock-to-output times and 0.3 ps on setup and
hold arcs. The grade's models agree within 1.5 ps and 0.6 ps, except the hold arc of a
falling ``wfill_valid``, which fails at every corner:

.. code-block:: text

   tile_models: FAIL: grade_1250 SS: wfill_valid hold against clk: +6.4 ps at wfill_valid fall: model 191.9, flat 185.5
   tile_models: FAIL: grade_1250 TT: wfill_valid hold against clk: +4.7 ps at wfill_valid fall: model 148.2, flat 143.5
   tile_models: FAIL: grade_1250 FF: wfill_valid hold against clk: +3.8 ps at wfill_valid fall: model 122.2, flat 118.4
   TILE MODELS FAILED: 3 arcs or groups beyond 2 ps

The models are written by the layout tool's timer, and flat timing by OpenSTA. After
the run, the grade's folder was timed flat at SS with the model check's script in both
timers, with one report of the worst hold path from a falling ``wfill_valid`` each.
The layout tool's timer gives the AO32 cell ``_4349_``, whose inputs A2 and A3 are on
one net, an early falling delay of 16.9 ps, treating the two inputs as switching
together, where OpenSTA gives 27.7 ps. Its worst hold end is then
``u_fill_path.word[0]`` at -191.86 ps, the model's figure; OpenSTA's is
``u_fill_path.port_valid`` at -185.46 ps. The model asks the chip for 6.4 ps more hold
at that pin than flat timing needs. The integration notes give the difference and its
cause (section Hold arc of wfill_valid in the 1.25 GHz grade's model). The models were
not rewritten.

Own checks
----------

Every other own check passed. Of the grade (steps ``own_checks_1250`` to
``headroom_1250``): four-state after each reset, the ring loop at 4 cycles, the parity
rules at the ring engine's ports, scan shift through every chain of the three routed
netlists (each self-test catching its cut chain), SLVT 4.60%, 5.45% and 11.78% of the
levels' cells and 5.52% flat (limit 25%), flat utilization 52.0%, the placed
slice and ring engine proved equal to the grade's RTL, the 893 top pins equal to the released
top's in name, direction, layer, shape and position (a pin moved by 0.192 um fails), and
every partition port's budget covering its flat delay. The hold buffers count 909 in
the slice, 1,516 in the ring engine and 1,357 at the top, as in G10.

Not checked
-----------

The tops' DRC deck ran on its usual 160 of 800 windows in each top run. There is no
flat drop analysis. The grade's DEFs were not compared with G10's files, which did not
survive the machine's restart.
