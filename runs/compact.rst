Compact derivative: floorplan and closure (C1 to C7)
====================================================

The compact derivative is the lane error tile in an outline about 12% smaller, at
1.125 GHz (the Prawn-GEMV specification, section Compact derivative). Seven layouts of
all three levels took it from the released arrangement, shrunk, to a tile whose levels
meet their timing, whose partition budgets cover the flat delays with the top held to
them, and whose hold chains end near their margins. Every run was built in the
derivative's tree (``make compact-layout``) from the same RTL. Figures are the flow's
own timing of the final layouts at SS (setup) and FF (hold), in ps; the top's setup
includes the partition budgets that it holds, with the repair's 20 ps margin.

.. list-table:: Runs of the compact derivative
   :header-rows: 1

   * - run
     - change
     - ``mac_slice``
     - ``ring_engine``
     - ``gemv_tile``
     - flat budget check
   * - C1
     - released arrangement in the 373.14 x 187.92 um die, released budgets
     - +39.3 / +12.2
     - +40.2 / +12.8
     - +123.8 / +16.4
     - every class covered; flat timing +63.2 / +12.9
   * - C2
     - budgets from C1's flat delays plus 20 ps; the top holds them, first form
     - +64.6 / +13.0
     - +113.6 / +13.1
     - +5.1 / +16.5
     - 5 classes of the ring engine short, by up to 20.7 ps (``res_*`` out)
   * - C3
     - references taken after each stage's parasitics; slice M6 straps lowered
     - +65.9 / +13.1
     - +119.6 / +13.0
     - -14.3 / +17.0
     - ``ring_in_*`` 15.0 ps short
   * - C4
     - ``part_*`` budgets split over the whole path; tile-pin inputs left on their views
     - +59.1 / +13.0
     - +115.8 / +13.1
     - +21.8 / +16.6
     - every class covered, the closest by 14.2 ps
   * - C5
     - hold chain taps on macro inputs
     - +59.1 / +13.0
     - +115.8 / +13.1
     - stopped
     - not run
   * - C6
     - taps on every chain end, after both routed repairs
     - +59.0 / +12.7
     - +116.6 / +13.0
     - -22.7 / +16.9
     - 4 scan classes short, by up to 57.5 ps
   * - C7
     - scan budgets over C1 to C6; tile-pin inputs held to their latest time
     - +63.3 / +13.1
     - +115.1 / +13.1
     - +30.7 / +17.0
     - every class covered, the closest by 40.3 ps; flat timing +65.4 / +13.1

C7 is the derivative's layout. Its slice holds 12.0 ps of hold slack at SS.

Floorplan
---------

The outline is the released arrangement, shrunk: the north band keeps ``u_ring``'s
released floorplan, the strip (6.75 um) and the channel (8.10 um) above the slices, and
the slices take the rest of the height, 86.94 x 122.31 um each. The derivation is in the
specification's section Compact derivative, Outline and Slice floorplan. The plan's
levers for the slice, a lower north band and capture registers moved into the SRAM
channels, were not taken, because the slice met its density budget without them.

.. table:: Density of the slice at placement, run C7 (``build/mac_slice/4_place_density.rpt``)

   ============  ==========  =========  ========  =========
   region        cells um2   free um2   density   worst bin
   ============  ==========  =========  ========  =========
   MAC area      1,604.2     3,185.9    50.4%     84%
   channel 1     370.3       636.4      58.2%     87%
   channel 2     384.2       636.4      60.4%     80%
   ============  ==========  =========  ========  =========

.. image:: ../doc/images/mac_slice_compact_density.png
   :alt: Placement density of the compact slice in 2.16 um bins, with the MAC area and
         the two SRAM channels outlined

The global route of the slice has no gcell edge over 90% of its free tracks: the
fullest horizontal edges are 89% (8 nets on 9 tracks, where the M6 straps cross an
SRAM's south edge), and the fullest vertical ones 86%, in channel 1 beside
``u_wmem_odd0``'s pins. The router's own estimate puts its tightest area at 114% in
channel 1 (C1), and the slice routes clean in every run.

.. image:: ../doc/images/mac_slice_compact_congestion.png
   :alt: Global-route usage of the compact slice per gcell edge against free tracks,
         horizontal layers left and vertical layers right

The top's west and east cuts under ``u_ring`` keep the released channel. Its
estimate at placement counted 386 nets on the 504 tracks of M2, M4 and M6 across the
west cut in C1 (77%) and 395 in C7 (78%), and 345 and 359 across the east cut. The
top's global route has no overflow in any run. On C7's routed top (``make -C
build/compact GRADE_TREE=1 COMPACT_TREE=1 gemv_tile-route-congestion``), 371 nets
cross the west cut on 463 free tracks (80%, guides 89%) and 333 the east cut (72%),
against 381 on 463 in R27.

.. image:: ../doc/images/gemv_tile_compact_cuts.png
   :alt: Horizontal usage of the routed compact top's global route around u_ring, with
         the three cuts

The routed tops stand below at the same scale, 0.5 um a pixel: release 1.2's
``gemv_tile`` and the derivative.

.. image:: ../doc/images/gemv_tile_routed.png
   :alt: The released top, routed, 397.44 x 198.72 um

.. image:: ../doc/images/gemv_tile_compact_routed.png
   :alt: The compact derivative's top, routed, 373.14 x 187.92 um

Drop in the slice
-----------------

Sign-off of C1's slice read 1.30% of static drop on VDD and 1.43% on VSS at (49.1,
118.8) um, in the top 9 um of the MAC area, against 1.25%. The slice's M6 supply
straps started 5.4 um above the core's floor, as released, so the last pair stood
8.6 um below the core's top and that area hung on one pair. From C3 the straps start
1.35 um above the floor and the last pair stands 1.3 um below the top.

Budgets
-------

C1's flat delays gave the first budgets (largest flat delay of a class plus 20 ps).
Three causes broke them in the next runs, each found in the flat check's report and
the top's timing report:

* The first form of the top's hold (C2) took the partitions' references when the
  constraints were read, on wires estimated without the clock's wire model. They read
  about 20 ps late at FF, so the hold repair padded ring-in and result paths that
  needed nothing, which took the ring engine's ring and result classes over their
  budgets. From C3 the references are taken after every change of the parasitics.
* The slices' ``part_*`` outputs and the ring engine's ``part_*`` inputs are the two
  ends of one path, and each budget came from the far side's real delay. With its
  output budget the slice slowed its side to 314 ps in C3, and the ring engine's input
  budget broke by 14.3 ps at the top. From C4 the two budgets split the path's slack.
* The scan classes come straight from tile pins and were left on their views from C4,
  and C6's top ran its scan wires longer than C4's: a slice's ``scan_in`` took 627.5 ps
  against 570. From C7 their budgets are the largest flat delay over C1 to C6 plus
  20 ps, and the top holds every tile-pin input to its latest time.

.. table:: Partition budgets against the flat delays of C4 and C7, in ps

   ===============  ==========================================  ======  ======  ======
   partition        ports                                       budget  C4      C7
   ===============  ==========================================  ======  ======  ======
   ``mac_slice``    ``rst_n``, ``cmd_*``, ``wfill_*`` (in)      570     465.7   516.9
   ``mac_slice``    ``part_*`` (out)                            450     271.5   270.9
   ``mac_slice``    ``scan_in*`` (in)                           650     535.1   575.1
   ``mac_slice``    ``scan_out*`` (out)                         650     548.5   609.7
   ``mac_slice``    ``scan_en`` (in)                            480     387.2   439.2
   ``ring_engine``  ``rst_n``, ``part_*``, ``rb_*`` (in)        470     332.3   333.8
   ``ring_engine``  ``part_credit``, ``rb_*`` (out)             320     228.6   226.7
   ``ring_engine``  ``ring_in_*``, ``ring_out_credit`` (in)     460     389.5   382.6
   ``ring_engine``  ``ring_in_credit``, ``ring_out_*`` (out)    440     397.7   340.8
   ``ring_engine``  ``res_ready`` (in)                          520     457.8   456.0
   ``ring_engine``  ``res_valid``, ``res_data*`` (out)          520     466.8   435.9
   ``ring_engine``  ``scan_in*`` (in)                           520     445.8   378.9
   ``ring_engine``  ``scan_out*`` (out)                         470     384.2   362.9
   ``ring_engine``  ``scan_en`` (in)                            370     321.7   307.3
   ===============  ==========================================  ======  ======  ======

C4 was checked against its own budgets, which were lower on the scan classes (570,
610, 410 and 460 ps). The minimum of the register-driven classes is 30 ps; their
earliest FF arrival is 38.0 ps (slices) and 38.1 ps (ring engine) in C7.

Hold chains
-----------

In C4 the slices' SRAM write inputs ended up to 55 ps above their routed margin at FF
and the ring engine's register-file write inputs up to 53 ps: a chain on a net to two
macros serves both loads, and the routed wires add slack of their own. The chain taps
(the specification's section Compact derivative, Hold chains) move each chain end up
its chain as far as its own slack allows. C5 moved only macro inputs that a hold
buffer drives straight, and left chains that end at a write-data mux; C6 and C7 take
every chain end, once after the first detailed route and once after the routed hold
repair.

.. table:: Longest hold chains of each partition, FF slack above the routed margin of
   13 ps (``scripts/hold_chains.py``, the 50 longest chains of each level)

   ===============  =============  =============  =============
   partition        C4, most       C5, most       C7, most (median)
   ===============  =============  =============  =============
   ``mac_slice``    55.1 ps        34.6 ps        15.1 ps (8.2 ps)
   ``ring_engine``  52.7 ps        44.1 ps        22.0 ps (10.0 ps)
   ===============  =============  =============  =============

C4's ring engine figure is its longest register-file chain in the hold-buffer report
(65.7 ps of slack). C7's taps removed 110 of the slice's hold buffers and 285 of the ring engine's. The
hold buffers by class are in the specification's section Compact derivative.

Sign-off
--------

Run S4 signed off C7's three levels with ``--record``, the partitions first. Each
ended SIGNOFF PASS, and 53 figures went to ``runs/signoff.csv``.

::

   SIGNOFF PASS mac_slice_compact: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ring_engine_compact: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gemv_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Sign-off figures of S4

   ===============================  ===================  ===================  ===================
   figure                           ``mac_slice``        ``ring_engine``      ``gemv_tile``
   ===============================  ===================  ===================  ===================
   setup at SS (func)               +59.5 ps             +123.6 ps            +105.7 ps
   hold at FF (func)                +10.9 ps             +12.0 ps             +15.0 ps
   hold at SS (func)                +11.8 ps             +18.5 ps             +34.9 ps
   static drop                      0.56%                0.81%                1.09% VDD, 1.30% VSS
   die                              10,634 um2           7,210 um2            70,120 um2
   DRC windows                      36 of 117            36 of 80             145 of 722
   ===============================  ===================  ===================  ===================

The slice's drop was 1.30% on VDD and 1.43% on VSS in C1's sign-off, before its M6
straps moved down. The top's drop is highest at (236.5, 130.4) um, in the channel
under ``u_ring``. Mutant survivors are the released designs' (the Prawn-GEMV
verification, section Compact derivative).

Flat timing of C7 meets the clock and keeps more than 10 ps of hold at FF with both
extractions: setup +65.4 ps and hold +13.1 ps with the flow's parasitics, +71.0 ps and
+11.6 ps with the hand-off's, which are extracted as sign-off extracts. The tile's
models in the hand-off agree with flat timing of the same folder within 2 ps on every
port group at SS, TT and FF (``scripts/tile_models.py`` on ``build/handoff/compact``,
474 s). The hand-off timing check (``scripts/handoff_sta.py``) times the derivative's
folder with its own files against S4's figures. All 24 of its figures agree within
their limits; the largest gap, 2.0 ps on the top's setup at SS, is within that
figure's limit, which allows for the folder's single reference pin (the Prawn-GEMV
integration notes, section Timing check). The check passed on all 120 figures of the
five folders, the others against their earlier sign-off runs.

Rebuild
-------

``make compact-layout`` on a clean clone of commit d659baf, with an empty build
folder, rebuilt all six final DEF and GDS files of C7 byte for byte in 21 minutes,
beside other work on the same machine.

What failed or was not checked
------------------------------

* C5's top was stopped before its route, once C5's partitions showed that the taps
  missed the chains that end at a mux. C6 and C7 replaced it.
* The density budget is checked at placement. After the tree and the hold repair the
  channels hold more cells, and their density was not measured.
* The cuts were read at C1's and C7's placement and on C7's routed top only; the
  other runs were judged by the global route's overflow alone.
