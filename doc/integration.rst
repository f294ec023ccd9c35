Prawn-GEMV integration notes
============================

These notes are for placing the tile in the accelerator. The ports, protocols and
registers are in the Prawn-GEMV interface, and the design behind them in the
Prawn-GEMV specification.

Hand-off views
--------------

``make signoff`` builds every level to GDS and writes the views below. None of them is
committed, because every one rebuilds from the repository.

.. list-table::
   :header-rows: 1

   * - view
     - where
     - notes
   * - GDS of the tile
     - ``build/gemv_tile/8_final.gds``
     - the top with both partitions and the kit's cells merged in
   * - GDS of each partition
     - ``build/mac_slice/8_final.gds``, ``build/ring_engine/8_final.gds``
     - the SRAM and register-file macros are left as the kit's abstracts
   * - netlists
     - ``build/LEVEL/8_final.v``
     - after scan, clock tree and repair
   * - parasitics
     - ``build/LEVEL/8_final.spef``
     - one extraction serves every corner, because the kit has one set of RC rules
   * - partition abstracts
     - ``build/views/LEVEL.lef``
     - signal pins on M4 and M5, supply pins on M6
   * - partition timing
     - ``build/views/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - each written in a session with only its own corner loaded
   * - constraints
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - in ps and fF; they source the sign-off command's ``sdc.tcl`` for the mean
       clock arrival

Abutment
--------

The north pins abut the link controller and the NoC router in the order of the
Prawn-GEMV pin order. The link controller must return its initial credits no earlier
than cycle 16 after ``rst_n`` rises, count the tile's credits from cycle 8 at the
latest, never merge two credits into one pulse, and send a flit within 6 cycles of the
credit pulse that allows it, so that the ring runs at one flit per cycle. The NoC
router must take every result flit that the tile sends, because the result port has
a ready latency of two cycles.

Both ends of each ring link must be reset by the same ``rst_n``. A core reset of one
tile alone aborts the ring operation of every rank in its ring.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and ``reg_clk`` on the west edge. The
tile's own insertion delay is in its timing views. ``reg_clk`` is asynchronous to
``clk``, and every crossing inside the tile is bounded by a written maximum delay.
``rst_n`` and ``reg_rst_n`` may be asserted asynchronously. They are released through
synchronizers inside the tile, so the chip needs no reset synchronizer of its own for
them.

In shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. The
24 chains are listed in the Prawn-GEMV interface. Chains through the ASAP7 scan flops
invert at each flop whose output is QN, so a chain of odd length delivers its pattern
inverted.

Power
-----

The tile's supplies reach it on M9 straps, 31 pin shapes a net, each running the
core's height. Sixteen pairs of 1.6 um straps stand about 21.6 um apart. Over the
middle of each partition copy's pins a feed column of six 0.48 um straps at 0.64 um,
alternating VDD and VSS, takes that partition's current straight up from its M6 pins
through stacked vias. The chip's grid must join every one of these shapes, the narrow
ones too: the sign-off drop of 1.33% (VDD) and 1.17% (VSS) at the top (run R24) is
computed with ideal sources on all of them, and the chip's bump plan must feed them.
The drop limit of 3% per rail is shared out as 2% at the top and 1% in each
partition, and the chip's own grid drop comes on top. A trial with micro-bumps on a
43.2 um checkerboard was made on an earlier grid (run R20) and read 3.4 to 3.6%; it
was not repeated on this one.
