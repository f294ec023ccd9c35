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
