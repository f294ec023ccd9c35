Closure of the 1.25 GHz grade (G1 to G10)
=========================================

The grade is the lane parity design at a core clock of 800 ps, built from the released
RTL with the lane parity patch in its own tree (``make grade_1250-layout``, the
Prawn-GEMV specification, section 1.25 GHz grade). Ten runs took it from the release's
settings to a layout that meets every level's timing and flat timing with either
extraction, and whose partition budgets cover the flat delays. G9 was not kept. Every run synthesized the grade's RTL at
800 ps and laid out every level from it. No RTL change was needed, so the grade has no
RTL patch of its own, and the ring loop stays at 4 cycles.

Figures are the flow's own timing of the final layouts at SS (setup) and FF (hold),
flat timing from ``make grade_1250-flat`` and the budget check from ``make
grade_1250-budgets``, all in ps.

.. list-table:: Runs of the grade
   :header-rows: 1

   * - run
     - change
     - ``mac_slice``
     - ``ring_engine``
     - ``gemv_tile``
     - flat setup / hold
     - budgets against flat
   * - G1
     - released flow and settings, port budgets scaled by 800/888.9
     - +29.9 / +10.0
     - +10.5 / +13.1
     - +20.4 / +17.0
     - +27.9 / +12.2
     - not run
   * - G2
     - scan chains ordered by clock leaf, hold repair without padding
     - +31.1 / +9.5
     - +28.3 / +13.5
     - -17.5 / +16.2
     - -10.7 / +12.4
     - 376 ports short
   * - G3
     - partition budgets from the flat delays of G2 plus 20 ps
     - +24.2 / +12.9
     - +23.2 / +14.7
     - +63.4 / +16.9
     - +56.2 / +12.9
     - ``rb_ack`` 13.5 ps short
   * - G4
     - register outputs of the ring engine 360 ps, ``scan_en`` of a slice 370 ps
     - +29.7 / +10.0
     - router left 56 faults
     - not run
     - not run
     - not run
   * - G5
     - register files' halo 1.5 um, no room for a late change
     - as G4
     - +31.7 / +13.4
     - +61.9 / +16.9
     - +48.8 / +13.3
     - every port covered
   * - G6
     - G5's sources committed (2e4fd80), rebuilt from an empty tree
     - +29.7 / +10.0
     - +31.7 / +13.4
     - +61.9 / +16.9
     - +48.8 / +13.3
     - every port covered
   * - G7
     - nets to two or more macros held whole in the clock-tree hold repair, no
       padding in the partitions' later hold repairs
     - +31.5 / +10.1
     - +33.7 / +13.3
     - +47.2 / +15.2
     - +44.3 / +10.1
     - not run
   * - G8
     - no padding in the top's hold repairs either (ba92ab3)
     - +31.5 / +10.1
     - +33.7 / +13.3
     - +45.3 / +16.7
     - +39.7 / +10.1
     - every port covered

   * - G9
     - a slice's hold margin 13 ps instead of 10 ps (not kept)
     - +21.9 / +13.0
     - +33.7 / +13.3
     - +26.1 / +17.0
     - +29.8 / +13.1
     - 3 classes short
   * - G10
     - G8 with a slice's routed hold margin 13 ps (46a1be5)
     - +23.5 / +12.8
     - +33.7 / +13.3
     - +44.5 / +16.9
     - +48.1 / +13.1
     - every port covered

G6's DEFs equal G5's byte for byte at every level, and G8's, built once in a
development tree and once in the grade's own tree, equal each other. G8 was signed off
(``--record``, SIGNOFF PASS at all three levels). G10, which the release signs off,
was copied from the development tree into the grade's own tree for its sign-off
record, with equal DEFs, and its three runs (``--record``) wrote the grade's rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mac_slice_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ring_engine_1250: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gemv_tile_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mac_slice_1250    setup/func/SS 0.024323 ns   hold/func/FF 0.01029 ns    drop/VDD 1.0681 %
   ring_engine_1250  setup/func/SS 0.054334 ns   hold/func/FF 0.012394 ns   drop/VDD 0.90114 %
   gemv_tile_1250    setup/func/SS 0.054834 ns   hold/func/FF 0.015784 ns   drop/VDD 1.5064 %

G9 answered sign-off's reading of G8's slice: sign-off's own extraction gives the
slice +7.7 ps of hold at FF (``weight_odd0_q[3]``), where the flow's extraction and
flat timing give +10.1 ps. With a margin of 13 ps the slice held +13.0 ps and flat
timing +13.1 ps, but the top placed its cells again around the new slice views, and
three partition classes then exceeded their budgets: a slice's ``scan_en`` (417.9
against 370 ps), the ring engine's ``scan_in`` (506.2 against 480 ps) and its result
outputs (620.0 against 620 ps). G9 was not kept, since new budgets would have needed
another round.

G10 raised the slice's margin at the routed repair alone, which changes only the
buffers that the last repair adds, so the slice's views and the top moved little. The
slice holds +12.8 ps at FF, flat timing +13.1 ps with the flow's parasitics and
+10.3 ps with sign-off's (``make grade_1250-flat-handoff``, which times the hand-off
folder), and every budget keeps 13.9 ps or more.

.. image:: ../doc/images/gemv_tile_1250_floorplan.png
   :width: 640
   :alt: The grade's routed top: the four slices along the south, the ring engine and
         the two activation SRAMs in the north band, the top's cells in the strip, and
         the pin groups on the north and west edges

The picture shows the grade's routed top of run G10, drawn by
``scripts/floorplan_picture.py`` (``make gemv_tile-picture-floorplan`` in the grade's
tree). The outline, the partitions' places and the pins are the release's. A picture
of M7 of the same top is ``doc/images/gemv_tile_1250_routed.png``.

Setup at 800 ps
---------------

With the release's settings (G1) every level met 800 ps at SS, flat timing as well,
because synthesis and the repairs now aim at the shorter period. The A1 analysis of
the release layouts had the slice's MAC columns 26 ps short and the ECO's receive
count into ``u_adder.read_upstream`` 50 ps short at 800 ps. Both were laid out for
888.9 ps, and the receive count came from the ECO stage, which placed the parity
checker in the room between the ring engine's halves. Synthesized and placed with the
rest of the logic, the same cones met 800 ps in every run. No path of the grade asked
for a retimed module or for the fifth loop cycle, so neither was taken.

SLVT stayed low without being asked for: the repairs swap a cell's threshold only
where a path needs it. The share per level and flat, and the flavours on the worst 100
paths, are in the section Threshold flavours below.

Partition budgets
-----------------

G2 shows why the released budgets do not carry over. The top missed at its result
outputs (-17.5 ps alone, -10.7 ps flat):

.. code-block:: text

   u_ring/u_result.out_data_q[23]/CLK      338.2
   u_ring/u_result.out_data_q[23]/QN        66.6   404.8   SDFHx1
   u_ring/_10266_/Y                         53.7   458.5   INVx1
   u_ring/output1946/Y                      57.1   515.6   BUFx2
   wire6761 ... output2831 (7 top buffers) 171.0   686.6
   res_data[23]                                    686.6   required 675.9, slack -10.7

The ring engine's result-output budget (450 ps, the release's 500 ps scaled) left it
323 ps for a path that flat timing gives 800 - 27 - 592.4 = 180.6 ps, so it had no
reason to drive the pin hard, and the top's 171 ps of buffers to the west edge took
the rest. The port budget check of G2 counted 376 ring engine ports whose flat
external delay exceeded their budget.

G3 set every partition budget from G2's flat delays (the Prawn-GEMV partition budgets,
section 1.25 GHz grade). The ring engine's ring and result outputs then got the tile's
320 and 400 ps plus the top's buffers and wire measured flat, 510 and 620 ps. The
ring engine repaired its result path to fit, and the top's result outputs went from
-17.5 to +63.4 ps. One register output (``rb_ack``, 333.5 ps flat against 320 ps)
still fell short, and G4 gave those outputs 360 ps and a slice's ``scan_en`` 370 ps.

Minimum input delays rose on the register-driven ports only: 20 ps into a slice
(earliest flat FF arrival 37.0 ps in G3) and 30 ps into the ring engine (50.6 ps).
Ports fed from tile pins kept 0, and the budget check fails a raised minimum there.

Routing fault of G4
-------------------

G4 changed only budgets, and the ring engine's router left 56 faults, V4 and V5 cut
spacing and M4 to M6 corner spacing, all at the pin edges of ``u_bank1_low`` (x =
32.4 um) and in the channel beside ``u_bank2_high`` (x = 117 um):

.. code-block:: text

   [WARNING DRT-9910] 56 violations are left after 7 rounds; this layout does not close.
   [ERROR RCX-0577] 10 faults of the layout; no parasitics are kept.

G3 had routed the same floorplan clean. G5 keeps the rows 1.5 um off the register
files' pin edges instead of 1.0 um, and drops the release's low-density room for a
late change, which the grade does not need since its parity checker is placed with
the rest. G5 and G6 routed with no fault.

Hold
----

The hold margins stay as in the release (10 ps in a slice, 13 ps in the ring engine,
15 and 17 ps at the top), but for the slice's repair on the routed layout, which aims
at 13 ps from G10 on. With the flow's parasitics flat hold at FF kept at least 10 ps in
every run (+10.1 to +13.3 ps), but sign-off's extraction reads the slice's hold paths
up to 2.4 ps worse, and only G10 keeps 10 ps flat with both. What changed besides is
how the buffers are spent:

* The scan chains are stitched again after the clock tree, leaf by leaf
  (``flow/scan_order.tcl``). Each chain keeps its flops and its ends, and crosses
  from one clock leaf net to the next only once per leaf (G2 on).
* The register-driven partition inputs have their flat earliest arrival as minimum
  delay (G3 on).
* No hold repair pads ends that already meet its margin (``HOLD_OPTIONS`` in
  ``tools/tools.mk``): at the clock tree from G2, in the partitions' later repairs
  from G7 and at the top from G8.
* The clock-tree repair holds the nets to two or more macros whole (G7 on). A slice's
  SRAM write chains reached it 3.2 ps bare at FF and left it at +42.4 ps with three
  buffers. The repair had put two buffers at one SRAM's pin, which took that pin's
  load off the shared wire, so the other SRAM's pin sped up and then needed a buffer
  at the driver. Held whole, the net gets its buffers at the driver, and the chain
  needs two.

.. list-table:: Hold buffers by path class, release (A1, R28 layouts) and grade (G10)
   :header-rows: 1

   * - class
     - ``ring_engine`` release
     - ``ring_engine`` grade
     - ``mac_slice`` release
     - ``mac_slice`` grade
     - ``gemv_tile`` release
     - ``gemv_tile`` grade
   * - scan shift hops
     - 3,228
     - 435
     - 1,245
     - 115
     - 579
     - 408
   * - ring-in ports
     - 281
     - 400
     - none
     - none
     - none
     - none
   * - other input ports
     - 345
     - 51
     - 906
     - 303
     - 904
     - 648
   * - output ports
     - none
     - none
     - none
     - none
     - 320
     - 164
   * - register-file or SRAM inputs
     - 841
     - 545
     - 845
     - 447
     - 228
     - 98
   * - register to register, at D
     - 210
     - 85
     - 170
     - 44
     - 77
     - 39
   * - partition outputs to registers
     - none
     - none
     - none
     - none
     - 3
     - none
   * - all
     - 4,905
     - 1,516
     - 3,166
     - 909
     - 2,111
     - 1,357
   * - share of the level's cell area
     - 15.2%
     - 5.1%
     - 9.6%
     - 3.0%
     - 13.2%
     - 9.5%

In the grade's ring engine 3,645 scan hops join two registers on one clock net (131 of
them buffered) and 332 cross nets (267 buffered); in the release 2,852 hops crossed
nets. The ring-in ports, fed from tile pins at a minimum of 0, take more buffers than
in the release (400 against 281). Their port paths read -20.8 ps bare at FF (median of
the 29 among the longest chains), and why they need more than in the release was not
traced. The top's chains were not ordered again. At the top the buffered scan hops
are as common on one clock net as across two (247 of 584 and 152 of 406), so a new
order would remove few of them.

.. list-table:: The 50 longest hold chains of each level: FF slack above the final
   margin, in ps (``make grade_1250-hold``)
   :header-rows: 1

   * - level
     - release R29, median
     - release R29, most
     - G5, median
     - G8, median
     - G10, median
     - G10, most
   * - ``mac_slice``
     - 28.0
     - 41.6
     - 28.6
     - 8.2
     - 8.0
     - 21.8
   * - ``ring_engine``
     - 21.1
     - 45.5
     - 15.8
     - 5.9
     - 5.9
     - 54.7
   * - ``gemv_tile``
     - 41.7
     - 54.4
     - 20.6
     - 20.5
     - 26.4
     - 34.6

The margins are those of each level's last repair (13 ps in the slice from G10 on).
FF binds every chain, as in the release. The chains that still end well above their
margin are the ring engine's register-file write pins (21 of its 50, median +48.3 ps
at FF against a margin of 13 ps, each net reaching one register file) and the top's
input ports, where the delay cells add 12 to 37 ps a step at FF.

Threshold flavours
------------------

``make grade_1250-headroom`` on G10's layouts counts the threshold flavours of every
standard cell (taps, fillers and macros left out) and of the cells on the worst 100
setup paths at SS, one path per endpoint. No RVT cell is used.

.. list-table:: SLVT in the grade, G10
   :header-rows: 1

   * - design
     - cells
     - SLVT of all cells
     - worst 100 paths: cells, SLVT
     - slack of the 100th path
   * - ``mac_slice``
     - 15,532
     - 715 (4.6%)
     - 965, 15.8%
     - +81.0 ps
   * - ``ring_engine``
     - 13,384
     - 730 (5.5%)
     - 300, 97.7%
     - +38.8 ps
   * - ``gemv_tile`` (the top's own cells)
     - 9,210
     - 1,085 (11.8%)
     - 472, 19.7%
     - +118.5 ps
   * - flat (four slices, the ring engine and the top)
     - 84,722
     - 4,675 (5.5%)
     - 1,249, 19.9%
     - +69.0 ps

The target is SLVT on at most 25% of the cells of each level and of the tile, which
every level meets with room. The swaps sit on the critical cones: the ring engine's
worst 100 paths are 98% SLVT against 5.5% of its cells. In the release the worst 100
paths were all LVT in both partitions (the record "Speed headroom of the release
layouts").

Below 800 ps, with the port budgets fixed in ps, the grade's classes reach zero at
776 ps (a slice's input ports), 766 ps (the ring engine's outputs), 756 ps (the top's
outputs) and 752 ps flat (register to register).

What failed or went unchecked
-----------------------------

* G2 failed the top's result outputs, G4 failed detailed routing of the ring engine,
  and G9 moved three partition budgets out of reach. Each is described above.
* The ring engine's register-file write chains still end up to 54.7 ps above their
  margin at FF, and the top's input chains a median of 26.4 ps above it.
* The top's scan chains are not ordered by leaf.
* The flow's reports time the shift mode only through sign-off and flat timing.
