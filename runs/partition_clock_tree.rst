Partition clock tree and hold repair
====================================

Runs R6 to R9 built the clock trees of ``mac_slice`` and ``ring_engine`` from the
placements of R1 and R2 and repaired setup and hold at both corners, SS for setup and
SS and FF for hold. They decided how the macros are clocked and how much hold margin
the repair keeps. You repeat the kept setting with ``make cts LEVEL=mac_slice`` and
``make cts LEVEL=ring_engine``. Figures are on estimated wires and rest on the
typical-only macro views, so they are estimates.

Macro clock pins
----------------

The first trees took the macros' clock pins off the clock net, built the register tree
and then gave each macro a buffer of its own. Two ways of feeding those buffers were
tried. A copy of the leaf buffer of the nearest ungated register (R6) clocked the
SRAMs of ``mac_slice`` up to 226 ps after the edge at SS, 48 ps after the mean
register, because the copies loaded a weak BUFx4 one level up. Buffers beside the
root buffer, on the net that it drives (R7), gave the slice the fewest hold buffers,
but the register files of ``ring_engine`` stand far from its root, and the wire to
each pair of 25 fF clock pins took 130 ps at FF:

.. code-block:: text

   20.2   45.8 ^ clkbuf_macro_1/Y (BUFx12f_ASAP7_75t_L)
  130.0  175.9 ^ u_bank0_low.u_macro/wclk (fakeregfile_128x64)
  -68.6   slack (VIOLATED)   u_adder.sum_data[28] -> u_bank0_low.u_macro/wdata_in[28], FF

Left on the net (R8), the macros became sinks of the register tree, which balanced
them with the registers. In ``ring_engine`` the register files were clocked 140 to
183 ps after the edge at SS, around a register mean of 164 ps. The tree builder of
this flow does not put the macros on a branch of their own, so the macros stay on the
tree, at the cost of about 20 ps more insertion delay in ``mac_slice``.

.. list-table:: Hold repair after the tree, hold margin 10 ps
   :header-rows: 1

   * - run
     - macro clock
     - ``mac_slice`` hold buffers
     - ``mac_slice`` insertion SS / FF
     - ``ring_engine`` hold buffers
   * - R6
     - copy of the nearest leaf buffer
     - 2,150
     - 178 / 106 ps
     - not run
   * - R7
     - own buffer on the trunk
     - 1,497
     - 183 / 109 ps
     - 2,702, FF hold -21.6 ps left
   * - R8
     - sink of the register tree
     - 1,874
     - 200 / 120 ps
     - 2,730, capped at 20% of the cells

Hold margin
-----------

Most hold buffers sit on two kinds of path: the scan links, where each flop's output
feeds the next flop's scan input across clock-gated branches that arrive up to 50 ps
apart, and the inputs, whose registers are clocked up to 35 ps after the register at
the mean arrival that the port budgets count from. The register files and SRAMs need
50 ps of hold at every corner, because their only view is typical. Before repair, with
a margin of 10 ps, the endpoints under that margin at FF were:

.. code-block:: text

   ring_engine:  scan inputs 378 failing, 1,848 within 10 ps
                 macro and data inputs 733 failing, 177 within 10 ps
   mac_slice:    scan inputs 46 failing, 528 within 10 ps
                 data inputs 315 failing, 175 within 10 ps

A margin of 20 ps (R6) put 3,102 buffers into ``mac_slice`` and still missed it. The
kept margin is 5 ps at the tree and again at global route (R9), with 20 ps of setup
margin:

.. list-table:: R9, the kept setting
   :header-rows: 1

   * - level
     - hold buffers, tree and global route
     - setup WNS, SS
     - hold WNS, SS / FF
     - insertion delay, SS / FF
   * - ``mac_slice``
     - 1,586 and 617
     - +46.6 ps at global route
     - +23.2 / +8.3 ps at global route
     - 200 / 120 ps
   * - ``ring_engine``
     - 2,730 and 407
     - +41.1 ps at global route
     - +19.7 / +6.0 ps at global route
     - 164 / 98 ps

On the extracted layouts the timing views measure the insertion delay, as the mean
register arrival, at 171, 129 and 105 ps for ``mac_slice`` (SS, TT, FF) and 146, 109
and 88 ps for ``ring_engine``. The specification's Clock plan budgeted 150 and 75 ps,
and 120 and 60 ps, so both trees are 20 to 30 ps longer than planned, and the top's
tree has to drive each partition's clock pin that much earlier.

Not tried: scan chains ordered by clock branch, which would remove most scan-link hold
buffers, and SLVT clock buffers, which would shorten the trees.
