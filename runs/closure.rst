Closure of the frozen design (R27)
==================================

The frozen design was closed against the updated limits of the specification: an
outline goal of 78,900 to 80,100 um2 for the die, cell ceilings of twice each level's
first synthesis, and the static drop split as 1.25% in each partition and 1.75% at the
top. No RTL changed. The layouts changed only in their hold repair, which was set from
the difference between flat timing and each level alone, so that flat timing keeps
10 ps of hold slack at FF.

Hold margins
------------

Flat timing of R26 read +5.4 ps at FF, on a scan path inside ``u_ring``. A comparison of
each partition's 20 worst hold endpoints flat and alone, on the same parasitics, gave
these differences (flat less alone):

.. list-table::
   :header-rows: 1

   * - paths
     - flat less alone at FF
     - repair margin set
   * - inside a slice
     - 0.0 ps
     - 10 ps (was 5)
   * - into a slice
     - +9.5 ps or better
     - covered by the slice's 10 ps
   * - inside ``u_ring``
     - 0.0 ps
     - 13 ps (was 5)
   * - into ``u_ring`` from the ring-in ports
     - -2.9 ps worst, +1.1 ps mean
     - covered by the ring engine's 13 ps
   * - the top's port paths
     - -5.4 to -6.5 ps
     - 17 ps on the routed layout (was 10)

Inside a partition the clock path above the split of launch and capture is common, so
slew, derate and arrival differences cancel, and only parasitics remain. The ring-in
paths read worse flat because about 100 ps more of the clock path is unshared under
the 5% derate. The top's port paths read worse because flat timing takes the port
budgets' reference from the mean clock arrival of all 15,381 registers (189.9 ps at
FF) and the top alone from its own 857 (195.1 ps).

The first attempt, at commit b107ffb, raised only the margins. The ring engine's
repair then stopped at its default cap of about a fifth of the cells (RSZ-0508, 2,572
buffers) with 4.5 ps at FF, exactly as it had at the old margin, and the detailed
route of the different buffer set ended with 58 violations (cut spacing on V4 and V5
and end-of-line spacing on M4 and M5, most near x = 117 um):

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2572 buffers
   [WARNING DRT-9910] 58 violations are left after 7 rounds; this layout does not close.

Two ring engine trials from the same placement then decided the fix. A margin of 8 ps
under the old cap routed clean but held only +3.2 ps at FF after routing. A margin of
13 ps with the cap raised to 40% of the cells inserted 3,962 buffers, routed clean and
held +10.7 ps at FF. Commit f71b5dd took the second for both partitions. The slice's
repair stays below its cap.

Results
-------

``make signoff`` ran on a clean clone of f71b5dd. Every level was rebuilt, every own
check passed, and every level's whole sign-off passed except its ``record`` check,
because cell area and wire length moved by more than 2%. The three levels were then
run whole again with ``--record`` on the same build, and each ended SIGNOFF PASS (the
top's ``levels`` check found both partitions' passing runs).

.. list-table:: Before (R26) and after (R27), sign-off's figures
   :header-rows: 1

   * - figure
     - ``mac_slice``
     - ``ring_engine``
     - ``gemv_tile``
   * - setup WNS at SS
     - +45.4 to +43.6 ps
     - +56.9 to +46.2 ps
     - +105.4 to +121.9 ps
   * - hold WNS at FF
     - +9.9 to +10.0 ps
     - +5.5 to +13.0 ps
     - +11.8 to +16.4 ps
   * - routed standard cells
     - 17,166 to 17,763
     - 14,989 to 16,379
     - 9,201 to 9,918
   * - cell area
     - 2,613 to 2,667 um2
     - 2,529 to 2,658 um2
     - 1,019 to 1,082 um2
   * - static drop
     - 0.75% to 0.78% (of 1.25%)
     - 0.99% to 0.99% (of 1.25%)
     - 1.33% to 1.12% VDD, 1.17% to 1.10% VSS (of 1.75%)
   * - power
     - 42.5 to 42.7 mW
     - 71.9 to 71.9 mW
     - 260.4 to 261.5 mW

Flat timing (``make flat_timing``) of R27 met setup by +63.1 ps at SS and hold by
+13.2 ps at FF (crossings +21.4 ps), against +63.0 and +5.4 ps in R26. The skew within
each level is 19.9 to 25.8 ps at SS, and 34.1 ps over the tile. The die is 397.44 x
198.72 um (78,979 um2), inside the outline goal, and the flat utilization is 53.2%.
SLVT is 0.60% of the slice's cells, 0.26% of the ring engine's, 5.69% of the top's own
and 1.06% flat.

Insertion delay of a partition
------------------------------

A slice's own insertion delay reads about 182 ps at SS flat against 171 ps in its
timing view, and the ring engine's 155 against 146 ps. Two causes make up the whole
difference, and both lie at the partition's clock pin. The views are written from
constraints without a driving cell, so the clock port switches with a slew of 0 ps,
while flat the pin sees 20 to 28 ps at SS from the top's buffer. Timing the ring
engine alone with that slew on its clock port moved its insertion from 146.3 to 152.3
ps, and the slice's from 171.0 to 178.2 ps. The rest is the top's wire from its last
clock buffer to the pin, which flat timing counts inside the partition, because it
takes the pin's arrival at that buffer's output (3.4 against 0.7 ps for the ring
engine, 7.6 against 3.3 ps for a slice). From the first clock buffer inside the
partition to its registers flat and alone agree within 0.6 ps. Neither cause moves
hold inside a partition, because both lie on the common part of every clock path.

Room for the lane parity change
-------------------------------

``make ring_room`` on the routed ring engine of R27 counts 13,640 sites of 0.054 x
0.27 um in the room between the bank halves (124 rows of 110 sites, die coordinates
72.006 to 78.006 um by 0.270 to 33.870 um), and every one of them is free. The raised
repair cap placed no buffer there. The checker needs 1,843 sites by its trial
synthesis. The paths from the ring-in port register's data outputs have 597.7 ps of
setup slack at SS.

Congestion under ``u_ring``
---------------------------

``make gemv_tile-route-congestion`` on the routed top of R27:

.. code-block:: text

   cut (um)  band     layer   tracks   free  routed  share  guides  share
   161.06    channel  M2         209    182     149    82%     150    82%
   161.06    channel  M4         168    168     138    82%     182   108%
   161.06    channel  M6         127    113      94    83%     114   101%
   161.06    channel  all        504    463     381    82%     446    96%
   161.06    strip    all        419    386     200    52%     213    55%

The west channel carries 381 of its 463 free tracks after routing, as in R26 (379),
and the detailed route closed with no violation. The global route's guides ask for
more M4 and M6 than the cut has, and 68 gcell edges of the channel between x = 123.7
and 167.6 um are over the M2 reserve, the fullest at 28 of 24. The strip at the west
cut went from 28% to 52%. The top has 717 more cells than in R26, 545 of them from the
routed hold repair at its 17 ps margin; where they stand was not mapped. The report does not call
for splitting the fill stage west and east: the routed wires leave 82 free tracks at
the west cut, and nothing failed to route. The margin is thin, and the map below shows
where a later change of the top would have to look first.

.. image:: ../doc/images/gemv_tile_west_cut.png
   :width: 640
   :alt: Horizontal usage of the global route per gcell around u_ring in R27, fullest
         in the channel west of u_ring's centre

Not checked
-----------

The top's DRC deck ran on its usual 160 of 800 windows. The insertion experiment was
run on the ring engine and a slice alone, not through new views. The first attempt's
58 route violations were not repaired, since the fix changed the buffer set.
