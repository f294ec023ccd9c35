Top strip and channel
=====================

The plan puts a strip of about 10 um along the north edge for the port registers and
the fill stage, and 5 um channels between the slices, so that the band above the
slices leaves a 4.6 um channel under ``u_ring``. Runs R3 and R4 took the top through
global route on development views of the partitions (the placed ``mac_slice`` and a
planned ``ring_engine`` of 136 x 48 um) to choose that split.

With the plan's split (R3) the global route overflowed in either arrangement:

.. list-table::
   :header-rows: 1

   * - arrangement
     - overflowed gcell edges
     - WNS on the global routes
   * - rows in the channel under ``u_ring``
     - 10,004, spilling over the slices
     - -18.8 ps
   * - no rows in that channel
     - 1,196, in the strip and over ``u_ring``
     - -272 ps

The cause is the weight-fill broadcast, whose buffers run west and east under
``u_ring``. Over the ring engine the top has only vertical M7, so every west-east wire
of the top passes the strip or the channel. Moving 3 um from the strip to the channel
(R4: a 7.0 um strip and a 7.8 um channel, the die and core unchanged) removed every
overflow, and the global routes then had +56.5 ps.

R5 repeated the placement at commit 390ddd7 with the synthesized ``ring_engine`` in
place of the planned view. The demand across the cuts through ``u_ring``:

.. code-block:: text

   cut (um)   band         nets   tracks    share
   161.06     strip         219      437      50%
   161.06     channel       431      488      88%
   198.56     strip         182      437      42%
   198.56     channel       333      488      68%
   placed gemv_tile: WNS 119.9 ps, TNS 0.0 ps, hold WNS -8.0 ps, 4458 cells, SLVT 0.8%

The channel at the west cut is 88% full. A west and an east copy of the fill stage's
register, as the plan describes, would take about half of the fill wires out of that
cut. The top's RTL drives all four slices from one register set today, so this is left
open. The hold figure is with ideal clocks and no hold repair.

Not run: the clock tree, detailed routing and the partitions' real timing views.
