Top detailed route
==================

Runs R17 and R18 took ``gemv_tile`` from its placement through the clock tree, global
route and detailed route on the routed partitions' hand-off views. You repeat them
with ``make gemv_tile-route``.

Before either could route, the ring engine's west and east pins had no access point.
Its origin sat at 142.29 um, which puts its M4 pins between the top's M4 tracks. The
origin now snaps to a 2.16 um grid in y (the least common multiple of the row height
and the M4 pitch). The nearest grid line, 142.56 um, leaves a strip of 6.75 um and a
channel of 8.10 um above the slices.

R17 then routed globally with no overflow but left 515 violations in detailed route.
Nine in ten lay in the channel and the strip between x = 170 and 180 um:

.. code-block:: text

   Violations left: 136 Lef58EolKeepOut on M4, 80 Short on M2, 62 Lef58EolKeepOut on M2,
     34 Short on M4, 32 Lef58SpacingEndOfLine on M2, 32 Lef58SpacingEndOfLine on M4
     60 at ( 177.19 135.38 ) - ( 178.58 136.78 ): more nets than tracks
   Tightest area (176.7, 141.4) (179.0, 143.6) um: 123% of what detailed routing can fill

The guides showed the cause. The fill stage's box in the strip was 42 um wide (35%
density), and the 476 nets of both broadcast buses dropped from it on M7 over
``u_ring`` between x = 165 and 230 um. At the west end of that span the channel took
every west-bound bus wire and its landing vias at once, with 2,475 repeaters in the
channel's rows beside them. Holding back 30% of M2 in the global route (for its rails
and cell pins) cleared the route once, but the next placement failed again with 749
violations at both ends of the span, and holding back more on M2, M3, M4 or M6 left
1,000 to 1,300.

R18 widened the fill stage's box to 121 um (12% density), so that the drops spread over
most of ``u_ring``. The channel then held far fewer repeaters, and the route closed.

.. list-table::
   :header-rows: 1

   * - run
     - fill stage box
     - cells placed
     - gcell edges over the M2 reserve
     - router violations
   * - R17
     - 42 um
     - 4,691
     - 871 to 1,248
     - 515 and 749
   * - R18
     - 121 um
     - 4,013
     - 41
     - 0

The later runs (R19, R20) added hold delay cells and a denser grid, and their placement
needed the placer's routability mode to keep the strip under its tracks. A run with one
gcell edge over its tracks at x = 136 um stopped at global route. Judge the route by
the detailed router alone: the global route's margin in the strip and the channel is
small, and a small change of the placement can still tip it.

Congestion under ``u_ring`` after routing
-----------------------------------------

The fill broadcast runs west and east under ``u_ring``, and the placement estimate of
R5 had the channel at the west cut 88% full. You measure the routed top with
``make gemv_tile-route-congestion``, which writes
``build/gemv_tile/8_route_congestion.rpt``. At the three cuts and in the two bands of
the placement estimate, it counts the nets whose routed wires cross a cut on M2, M4
and M6, and the nets whose global-route guides do. It sets them against the free
tracks: the tracks of the layer between the band's edges, less those that a supply
wire or via, a routing blockage, a partition or an SRAM takes at the cut. A track is
taken where such a shape lies closer than the layer's spacing to a wire of minimum
width on it. M2 loses 23 to 28 tracks a band to the rails, and M6 10 to 14 to the
supply straps.

The R26 build, with the estimate rerun on its own placement:

.. list-table::
   :header-rows: 1

   * - cut (um)
     - band
     - placement estimate, nets of all tracks
     - routed, nets of free tracks
     - guides, nets of free tracks
   * - 161.06
     - channel
     - 390 of 504 (77%)
     - 379 of 463 (82%)
     - 439 of 463 (95%)
   * - 198.56
     - channel
     - 291 of 504 (58%)
     - 300 of 463 (65%)
     - 299 of 463 (65%)
   * - 236.06
     - channel
     - 322 of 504 (64%)
     - 316 of 463 (68%)
     - 344 of 463 (74%)
   * - 161.06, 198.56, 236.06
     - strip
     - 124, 112, 115 of 419 (27% to 30%)
     - 109, 103, 119 of 386 (27% to 31%)
     - 125, 102, 126 of 386 (26% to 33%)

The west cut's channel is the fullest, by layer:

.. code-block:: text

   cut (um)  band     layer   tracks   free  routed  share  guides  share
   161.06    channel  M2         209    182     142    78%     147    81%
   161.06    channel  M4         168    168     143    85%     177   105%
   161.06    channel  M6         127    113      94    83%     115   102%

The guides ask for more M4 and M6 than the cut has, and the global router's own
report agrees: every one of its 78 gcell edges over the M2 reserve lies in the channel
between x = 123.7 and 167.6 um, the fullest with a usage of 22 on 18 tracks at the west
edge of ``u_ring``. The detailed router still closed the route with no violation, and
the routed wires leave 84 free tracks at the west cut. Over the whole die the global
route uses 13.7% of M2, 14.6% of M4 and 14.9% of M6.

.. image:: ../doc/images/gemv_tile_west_cut.png
   :width: 640
   :alt: Horizontal usage of the global route per gcell around u_ring, fullest in the
         channel from the west edge of u_ring to about x = 190 um

The map shows, for each gcell around ``u_ring``, the nets whose guides cross its east
edge on M2, M4 and M6 against the free tracks there. The fullest edge is at 97%.

Not checked: the cells' own M2 pins are not counted as blockages, the guide counts
include the one-gcell pin boxes on M2 that happen to straddle a cut, and the map is
that of the global route, not of the routed wires.
