Spare cells in the grade's base and the lane error bits (B1 to B8, M1)
======================================================================

The base is the 1.25 GHz grade with spare cell groups at every level (the Prawn-GEMV
specification, section Spare cells and the metal change). Eight layouts of all three
levels took it from G10's settings with spares added to a layout whose partition
budgets cover its flat delays and whose levels pass sign-off. The change, the lane
error bits of ``RING_PARITY``, was then made on B8's ring engine by wires and vias
alone (run M1). Every run was built in the grade's tree from the same RTL, and all
figures are the flow's own timing of the final layouts at SS (setup) and FF (hold),
flat timing from ``make grade_1250-flat`` and the budget check from ``make
grade_1250-budgets``, in ps.

.. list-table:: Runs of the base
   :header-rows: 1

   * - run
     - change
     - ``mac_slice``
     - ``ring_engine``
     - ``gemv_tile``
     - flat setup / hold
     - budgets against flat
   * - B1
     - G10 with spare groups (4 at the top), top chains by leaf, the ring engine's
       result pins under the tile's
     - +21.6 / +12.4
     - +30.2 / +12.8
     - +58.1 / +17.0
     - not run
     - a slice's ``scan_en`` 28.9 ps short
   * - B2
     - partition budgets from B1's flat delays
     - +36.8 / +13.1
     - router left 41 faults
     - not run
     - not run
     - not run
   * - B3
     - nets of router faults routed again, cells with tied inputs rewired
     - +33.6 / +13.1
     - +80.8 / +13.2
     - +77.9 / +16.6
     - +36.9 / +13.1
     - every port covered
   * - B4
     - 6 spare groups at the top, new nets of the rewiring named apart from cells
     - +33.6 / +13.1
     - +80.8 / +13.2
     - +70.6 / +17.0
     - +48.8 / +13.1
     - 3 classes short
   * - B5
     - budgets from B4's flat delays
     - +42.6 / +13.1
     - +100.0 / +13.1
     - +63.2 / +16.3
     - +42.6 / +13.1
     - 4 classes short
   * - B6
     - budgets from the largest flat delay of each class over B3 to B5
     - +36.1 / +13.0
     - +61.3 / +13.0
     - +37.2 / +16.9
     - +38.3 / +13.0
     - the ring engine's ``scan_en`` 15.4 ps short
   * - B7
     - the ring engine's ``scan_en`` budget 360 ps
     - +36.1 / +13.0
     - +48.1 / +13.0
     - +53.8 / +16.8
     - +48.0 / +13.0
     - every port covered
   * - B8
     - a slice's strong clock buffers 3 um in from inner row ends
     - +34.5 / +13.0
     - +48.1 / +13.0
     - +82.3 / +16.6
     - +47.4 / +13.0
     - every port covered

Spares
------

B1 placed the groups by query after the first global placement, as the
specification describes: 11 in a slice, 9 in the ring engine and, from B4 on, 6 at
the top. The clock-tree stage found every spare flip-flop already on a leaf that
clocks scan flip-flops only, so none was moved. With nothing else changed, the
spares cost the slice 1.9 ps and the ring engine 3.3 ps of setup against G10.

Budgets
-------

The grade's budgets came from G2's and G3's flat delays and broke as soon as the top
moved. B1's top put a slice's ``scan_en`` at 398.9 ps against 370 ps. Budgets taken from
one run's flat delays plus 20 ps then broke on the next run each time (B4, B5),
because the top's share of a class moved by up to 62 ps between runs: in B5 the
result outputs crossed an output buffer and a hold buffer at the tile pin, 134.8 ps,
where B3's took 72.8 ps. B6 took each class's largest flat delay over B3 to B5
plus 20 ps, and each minimum at the lowest earliest arrival over the three, rounded
down to 10 ps. Only the ring engine's ``scan_en`` then fell short (335.4 against
320 ps), and B7 gave it 360 ps. From B7 on every budget covers its flat delay.

Router faults
-------------

In B2 the ring engine's detailed route stalled at 41 faults, all on the line x = 117.5
um, the pin edge of ``u_bank2_high``: cut spacing on V5, end-of-line spacing on M4 and
M6, and three shorts on M6. The same floorplan had routed clean in B1, so the faults
came from where the new budgets left the cells. ``flow/route_1250.tcl`` now takes the
wires off every net that a fault names and routes them again from new guides, at most
three times. No later run needed it.

Tied inputs
-----------

Release 1.1's model check failed on the hold arc of ``wfill_valid``, through an AO32
whose A2 and A3 share a net. Counting such cells stage by stage showed that synthesis
makes all of them and no layout step does: in the grade's final netlists 426 in a
slice, 2,020 in the ring engine and 256 at the top, mostly AO32 and OA332. Barring
those cells in synthesis moved the ties to AO221, AO222 and OA222. B3 rewires each one
at the floorplan instead. The first try stopped on one AOI221 that found no rewrite,
because the script's evaluator read Liberty's ``!`` with the wrong precedence, and the
first sign-off runs of B3's partitions stopped because a new net took the name of its
new cell. Both are mended and each has a self-test case. From B4 on no netlist of the
base has a tied input.

Drop in a slice
---------------

``mac_slice_1250``'s sign-off of B7's slice read 1.2773% of drop against 1.25% at
``clkbuf_4_0__f_clk``: three BUFx12f clock buffers in two rows at the east end of an
SRAM channel, where the row's rails reach a strap on one side only. Only four nodes of
the slice passed 1.25%. B8 moves the strong clock buffers of a slice 3 um in from such
row ends after the clock tree (24 moved), and the slice's sign-off then passed.

The change
----------

M1 made the lane error bits on B8's ring engine. The first patch, written for an
earlier base, touched five nets with wiring on M5 and M6, and the stage refused it.
The patch now takes those values again below M4: bits 1 and 2 of the write data
through two port buffers into spare flops, lane 0's error through a spare flop on the
D net of its register, and lanes 1 to 3 through spare buffers beside their registers.

.. code-block:: text

   metal patch: the change takes 41 cells; the base holds 130 spares, 3.2 times that
   metal nets: 66 changed, to be routed on M2 to M4
   metal wiring: M2 166.02 um, M3 525.93 um, M4 468.02 um, V1 283 vias, V2 357 vias, V3 265 vias
   metal route: 0 violations in the router's report
   metal drc: 0 violations in the whole layout
   metal def: no wire or via changed on V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
   metal final: setup WNS 48.0 ps, TNS 0.0 ps at SS, hold WNS 17.9 ps at SS and 13.1 ps at FF
   metal own paths: setup at SS worst 85.8 ps
   metal cones: (b) the changed cones are exactly the 10 expected registers, besides 3 copies of base registers

.. code-block:: text

   mask list: base build/ring_engine/8_final.gds, change build/ring_engine_metal/8_final.gds
   layer              number  XOR area (um2)   shapes
   M1 drawing           19/0          0.0000      184
   M2 drawing           20/0          2.6092      937
   V1 drawing           21/0          0.0596      184
   V2 drawing           25/0          0.1128      348
   M3 drawing           30/0          9.2965     1013
   V3 drawing           35/0          0.1197      277
   M4 drawing           40/0         11.5811      421

M1 differs only where the new V1 vias' lower enclosures lie inside the cells' pins,
with no change of area.

.. image:: ../doc/images/ring_engine_1250_metal_spares.png
   :width: 640
   :alt: The changed ring engine with its eight register files, its nine spare groups
         outlined, the spare cells in green and the 41 that the change uses in red

The picture shows M1's ring engine, drawn by ``scripts/spares_picture.py`` from its
final DEF and the change's edits, which the script holds to the DEF: 41 spare cells
are used, in the groups beside the ``rb_`` pins, the register block, the parity check
and the receive buffer. ``doc/images/ring_engine_1250_base_spares.png`` shows B8's
ring engine before the change.

.. image:: ../doc/images/gemv_tile_1250_base_spares.png
   :width: 640
   :alt: The base's top with its six spare groups, at the register port, the
         sequencer, the fill path and two spread over the strip

The base's top of run B8, drawn the same way, with its six spare groups. A picture of
M7 of the same routed top is ``doc/images/gemv_tile_1250_base_routed.png``.

Sign-off
--------

B8 and M1 were signed off with ``--record`` (run S3), and those runs wrote the base's
and the change's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mac_slice_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ring_engine_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gemv_tile_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ring_engine_1250_metal: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gemv_tile_1250_metal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       17 of 17 items passed, 151 s            (ring_engine_1250_metal)
   mac_slice_1250          setup 0.040188 ns   hold 0.011359 ns   drop/VDD 0.88443 %
   ring_engine_1250        setup 0.051874 ns   hold 0.012074 ns   drop/VDD 0.90114 %
   gemv_tile_1250          setup 0.076481 ns   hold 0.014743 ns   drop/VDD 1.3847 %
   ring_engine_1250_metal  setup 0.051867 ns   hold 0.013004 ns   drop/VDD 0.90114 %
   gemv_tile_1250_metal    setup 0.076481 ns   hold 0.014743 ns   drop/VDD 1.3847 %

The slice's drop fell from 1.2773% on B7's slice to 0.88443% on B8's. Flat timing of
B8's tile holds +47.4 ps of setup and +13.0 ps of hold at FF with the flow's
parasitics, and +51.6 ps and +11.8 ps with sign-off's (``make
grade_1250-flat-handoff``). The tile models of the base and of the change agree with
flat timing within 2 ps at every arc, the ``wfill_valid`` hold arc at 0.0 ps.

What failed or went unchecked
-----------------------------

* B2, S1, B4 to B6 and S2 failed as described above, and each cause was mended before
  the next run.
* The hold chains of the ring engine's register-file writes and its ring-in hold
  buffers were traced on G10's layout, not changed in the flow: the repair adds two
  or three buffers a fix at a register file's pins whatever the shortfall, stacks a
  chain at a shared driver on one at the pin, and the routed layout reads about 7 ps
  more slack than the estimate. A trial pass that took back the buffers that the
  margin does not need cut G10's ring engine from 1,516 to 1,310 hold buffers, with
  setup at 24.7 to 30.9 ps against 33.7 ps; it was not taken into the base's flow and
  was not tried with the spares. The ring-in ports need about 400 buffers because their
  registers are clocked at the mean arrival, where release 1.0.1 clocked them about
  5 ps early.
* The spares picture's check that the edits and the DEF agree on the used spares was
  seen to fail by hand, and had no self-test of its own in these runs. A self-test
  with two planted edit lists was added after R33 (the Prawn-GEMV own checks, section
  Spares picture).

Release run R33
---------------

``make signoff`` ran on a clean clone of 43828fa, with an empty build folder and the
released and the grade's sign-off in two lanes beside the own checks. Every DEF of
the base and of the change equals S3's byte for byte, and the released designs' final
DEF and GDS files equal release 1.1's digests. Every layout, hand-off and own-check
step passed, the change's flat timing with both extractions (+47.4 / +13.0 ps and
+51.6 / +11.8 ps) and port budgets among them. The first four sign-off runs ended
SIGNOFF PASS with ``--release``:

.. code-block:: text

   signoff: signoff_mac_slice passed in 1093 s
   signoff:   SIGNOFF PASS mac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_ring_engine passed in 1070 s
   signoff:   SIGNOFF PASS ring_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_mac_slice_1250 passed in 1300 s
   signoff:   SIGNOFF PASS mac_slice_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_ring_engine_1250 passed in 1410 s
   signoff:   SIGNOFF PASS ring_engine_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Side by side, each run took about twice as long as the same run alone in R32 (543 and
610 s for the two slices). The clone stood outside the project's workspace, so
sign-off's lock check found no lock folder and read not applicable, and the run could
not have recorded the release. It was stopped with the session while the two tops'
runs went on. The hand-off timing check, run on the development build of the same
layouts, passed all 96 figures, and the model check passed every arc of the base's and
the change's models.

Run R34 then ran the same target on a clean clone of 9376fdd in the workspace, from
start to end, and recorded release 1.2 (record "Release 1.2 (R34)").
