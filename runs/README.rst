Runs
====

Every run that decided something has a record in this folder, failed ones too. The
table gives the stage that each run reached and its figures at the slow corner (SS,
0.63 V, 100 C). Timing before the clock tree is taken with ideal clocks. Figures that
rest on the typical-only SRAM and register-file views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R1
     - 8419270
     - ``mac_slice``
     - global placement and repair
     - +59.3
     - 0
     - not run
     - not run
     - not run
     - 2,340
     - `partition placement <partition_placement.rst>`_
   * - R2
     - 8419270
     - ``ring_engine``
     - global placement and repair
     - +76.7
     - 0
     - not run
     - not run
     - not run
     - 2,147
     - `partition placement <partition_placement.rst>`_
   * - R3
     - before 390ddd7
     - ``gemv_tile``
     - global route, 10.26 um strip
     - -18.8 and -272
     - not recorded
     - not run
     - 10,004 and 1,196 gcell edges
     - not run
     - not recorded
     - `top strip and channel <top_strip_channel.rst>`_
   * - R4
     - 390ddd7
     - ``gemv_tile``
     - global route, 7.0 um strip
     - +56.5
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - `top strip and channel <top_strip_channel.rst>`_
   * - R5
     - 390ddd7
     - ``gemv_tile``
     - global placement and repair
     - +119.9
     - 0
     - -8.0
     - 0
     - not run
     - 660
     - `top strip and channel <top_strip_channel.rst>`_

Cell areas are of the placed standard cells, without macros, taps or partitions.
