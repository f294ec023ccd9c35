Partition placement
===================

Runs R1 and R2 took ``mac_slice`` and ``ring_engine`` from synthesis through the
floorplan, the power grid, the scan swap, global placement, chain stitching and
repair at placement, at 888.9 ps from the first run, with 5% derates, the 10% derate
on the typical-only macros and 27 ps of setup uncertainty. You repeat them with
``make place LEVEL=mac_slice`` and ``make place LEVEL=ring_engine``.

Both met timing with ideal clocks, so no RTL change followed. The placer's report:

.. code-block:: text

   placed mac_slice: WNS 59.3 ps, TNS 0.0 ps, 14344 cells, SLVT 1.9%
   Design area 8012 um^2 65% utilization.
   placed ring_engine: WNS 76.7 ps, TNS 0.0 ps, 10648 cells, SLVT 0.4%
   Design area 4453 um^2 63% utilization.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - planned cells
     - WNS after synthesis (estimate)
     - WNS after placement
   * - ``mac_slice``
     - 13,318
     - 14,344
     - 24,000
     - +6 ps
     - +59.3 ps
   * - ``ring_engine``
     - 9,578
     - 10,648
     - 19,000
     - +1 ps
     - +76.7 ps

Synthesis stops improving a path once it meets the period, so its slack stays near
zero. The repair at placement then works on real wire estimates and leaves the margin
shown. The worst ``mac_slice`` path after placement runs from an activation register
through the partial-product selection into the carry-save tree of column 0, 14 full
adders deep. Both partitions are well under their planned sizes. The specification's
planned figures stand corrected to the synthesized ones.

Not run: the clock tree, hold repair, routing, extraction and the fast corner.
