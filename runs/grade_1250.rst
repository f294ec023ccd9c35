Closure of the 1.25 GHz grade (G1 to G6)
========================================

The grade is the lane parity design at a core clock of 800 ps, built from the released
RTL with the lane parity patch in its own tree (``make grade_1250-layout``, the
Prawn-GEMV specification, section 1.25 GHz grade). Six runs took it from the release's
settings to a layout that meets every level's timing and flat timing, and whose
partition budgets cover the flat delays. Every run synthesized the grade's RTL at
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

G6's DEFs equal G5's byte for byte at every level.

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

The hold margins stay as in the release, because flat hold at FF kept more than 10 ps
with them in every run (+12.2 to +13.3 ps). What changed is how the buffers are spent:

* The scan chains are stitched again after the clock tree, leaf by leaf
  (``flow/scan_order.tcl``). Each chain keeps its flops and its ends, and crosses
  from one clock leaf net to the next only once per leaf.
* The hold repair at the clock tree leaves ends that already meet the margin alone
  (``HOLD_OPTIONS`` in ``tools/tools.mk``).
* The register-driven partition inputs have their flat earliest arrival as minimum
  delay.

.. list-table:: Hold buffers by path class, release (A1, R28 layouts) and grade (G5)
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
     - 580
     - 1,245
     - 174
     - 579
     - 640
   * - ring-in ports
     - 281
     - 530
     - none
     - none
     - none
     - none
   * - other input ports
     - 345
     - 145
     - 906
     - 572
     - 904
     - 656
   * - output ports
     - none
     - none
     - none
     - none
     - 320
     - 417
   * - register-file or SRAM inputs
     - 841
     - 738
     - 845
     - 795
     - 228
     - 220
   * - register to register, at D
     - 210
     - 163
     - 170
     - 304
     - 77
     - 167
   * - partition outputs to registers
     - none
     - none
     - none
     - none
     - 3
     - none
   * - all
     - 4,905
     - 2,156
     - 3,166
     - 1,845
     - 2,111
     - 2,100
   * - share of the level's cell area
     - 15.2%
     - 7.1%
     - 9.6%
     - 5.9%
     - 13.2%
     - 13.7%

In the grade's ring engine 3,645 scan hops join two registers on one clock net (151 of
them buffered) and 332 cross nets (292 buffered); in the release 2,852 hops crossed
nets. The ring-in ports, fed from tile pins at a minimum of 0, take more buffers than
in the release (530 against 281). Their port paths read -20.8 ps bare at FF (median
of the 34 in the longest chains), and why they need more than in the release was not
traced. The top's chains were not ordered again, and at
the top the buffered scan hops are as common on one clock net as across two (387 of
590 and 227 of 400), so a new order would remove few of them.

``make hold_chains`` on G5 gives the FF slack above the final margin of the 50 longest
chains of each level as a median of 28.6 ps in the slice, 15.8 ps in the ring engine
and 20.6 ps at the top (28.0, 21.1 and 41.7 ps in R29). FF binds every chain, as in
the release. In the slice the longest chains end at the SRAM write pins: they reach
the clock-tree repair 3.2 to 10 ps bare at FF, leave it at about +42 ps with 2 or 3
buffers, and 49 of the 50 get more at global route, whose estimate reads hold worse
(8.5 ps at FF before its repair).

Threshold flavours
------------------

``make grade_1250-headroom`` on G5's layouts (equal to G6's) counts the threshold
flavours of every standard cell (taps, fillers and macros left out) and of the cells
on the worst 100 setup paths at SS, one path per endpoint. No RVT cell is used.

.. list-table:: SLVT in the grade, G5
   :header-rows: 1

   * - design
     - cells
     - SLVT of all cells
     - worst 100 paths: cells, SLVT
     - slack of the 100th path
   * - ``mac_slice``
     - 16,479
     - 702 (4.3%)
     - 862, 13.1%
     - +78.3 ps
   * - ``ring_engine``
     - 14,024
     - 679 (4.8%)
     - 300, 81.3%
     - +37.8 ps
   * - ``gemv_tile`` (the top's own cells)
     - 9,549
     - 966 (10.1%)
     - 474, 25.3%
     - +117.0 ps
   * - flat (four slices, the ring engine and the top)
     - 89,489
     - 4,453 (5.0%)
     - 1,342, 20.2%
     - +69.4 ps

The target is SLVT on at most 25% of the cells of each level and of the tile, which
every level meets with room. The swaps sit on the critical cones: the ring engine's
worst 100 paths are 81% SLVT against 4.8% of its cells. In the release the worst 100
paths were all LVT in both partitions (the record "Speed headroom of the release
layouts").

Below 800 ps, with the port budgets fixed in ps, the grade's classes reach zero at
770 ps (a slice's input ports), 768 ps (the ring engine's outputs), 738 ps (the top's
outputs) and 751 ps flat (register to register).

What failed or went unchecked
-----------------------------

* G2 failed the top's result outputs, and G4 failed detailed routing of the ring
  engine. Both are described above.
* The slice's SRAM write chains still end 40 to 50 ps above their margin at FF.
* The top's scan chains are not ordered by leaf.
* The shift mode was timed only by sign-off and flat timing, not by the flow's
  reports.
