Ring engine lane parity ECO
===========================

These runs built the lane parity change of the ring-in link as an ECO on the
frozen ``ring_engine`` and signed the result off. The stage was developed on the
ring engine of R26 and then run on the closed one of R27 (commit f71b5dd, the
record "Closure of the frozen design"), whose results are given here as run E1. E1
ran on the build of R27 with the ECO's files as commit 40209e4 holds them. You
repeat them with ``make eco_layout`` and ``signoff run signoff/ring_engine_eco.toml``.
The stage reads ``build/ring_engine/8_final.odb``.

The change
----------

The patched synthesis has 21 new flops (``u_parity.lane_error_q[3:0]``,
``u_registers.parity_error`` and ``u_registers.parity_count[15:0]``). The solver
proved 9,443 of the 9,459 other register, clock-gate, macro and output cones
unchanged, and found the 16 cones of ``u_registers.rdata_q[15:0]`` changed. The
edit script builds those and the new cones from the patched netlist, 310 gates,
connected only at register outputs. It removes the 31 gates of the old read-data
multiplexer that nothing else reads. The ECO therefore rebuilds the whole
multiplexer of bits 15:0, about 130 cells more than the specification's estimate,
which counted on reusing the frozen one.

.. list-table:: The ECO's own figures
   :header-rows: 1

   * - figure
     - value
   * - cells added, of them repair buffers
     - 347, 14
   * - cells removed, resized, moved
     - 31, 0, 0
   * - nets wired again by the stage, rerouted in all (sign-off's count)
     - 625, 1,359
   * - new cells outside the room
     - none of 333
   * - scan chain 2
     - 990 flops before, 1,011 after, the new flops spliced in after the frozen flop
       nearest the room

The new flops hang on a copy of the leaf buffer ``clkbuf_leaf_62_clk`` and take
their scan enable from a copy of the inverter ``rebuffer359``, both placed with
them in the room.

.. list-table:: Before (frozen ring engine of R27) and after (E1)
   :header-rows: 1

   * - figure
     - frozen, R27
     - ECO, E1
   * - setup WNS at SS, FF in the stage
     - +40.9, +112.9 ps
     - +36.7, +111.1 ps
   * - hold WNS at SS, FF in the stage
     - +27.3, +13.5 ps
     - +31.1, +12.3 ps
   * - setup WNS at SS, TT, FF at sign-off
     - +46.2, +95.2, +116.4 ps
     - +39.9, +88.0, +112.0 ps
   * - hold WNS at SS, TT, FF at sign-off
     - +21.4, +18.4, +13.0 ps
     - +26.8, +17.1, +11.8 ps
   * - clock skew, mean clock latency at SS
     - 25.9, 158.3 ps
     - 29.8, 160.1 ps
   * - static drop, power
     - 0.989%, 71.91 mW
     - 0.989%, 71.98 mW
   * - routed cells, wire length
     - 16,379, 118,972 um
     - 16,695, 132,371 um

The power analysis of the workload puts the checker at 0.07 mW, near the 0.06 mW
that the specification estimated, and the drop stays at 0.99% of the 1.25% that a
partition may take.

What failed on the way
----------------------

On the ring engine of R27 the stage first appended the new flops at the tail of
chain 2, as it had on R26. The last new flop, in the room, then drove ``scan_out[2]``
across the partition, and setup missed by 24.7 ps at SS on that port's 660 ps budget:

.. code-block:: text

   final ring_engine eco: setup WNS -24.7 ps, TNS -43.3 ps at SS
   u_parity.lane_error_q[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)  slew 212.2  152.6 ps
   scan_out[2] (out)  -24.7 slack (VIOLATED)

The setup repair, which may only buffer, could not mend it. The stage now splices
the new flops in after the frozen flop nearest the room, so that the chain still ends
at its frozen flop, and setup came back to +36.7 ps.

Legalization moved all 237 new cells of the first try out of the room, up to
38 um, and the router then left 260 violations. The room is a partial blockage,
which legalization treats as full whatever its limit, and ``check_placement``
counts a cell under it as outside the rows (290 cells). The stage takes the
blockage out for good. Cells that the pull towards their pins had stacked at the
room's edges still spilled out by up to 0.96 um, so the stage now sets each new
cell in the room's row nearest its pull before legalization.

The first edit script reused frozen nets that computed the same function as a
net of the patched cones. Those nets gained long wires to the room, and setup
fell to -74.0 ps at SS on a path from ``u_registers.addr_q[2]`` through the
reused ``_11200_`` and ``_11203_`` to ``u_control.candidate[3]``. The script now
connects only to register outputs and ports.

A free hold repair on the routed ECO found 399 endpoints under the 5 ps margin
and added 801 buffers, nearly all on frozen paths that had drifted by a
picosecond once their neighbours were wired again. The repair now runs with
every frozen cell and every untouched net dont_touch. Setup repair still moved
the frozen gate ``_13865_`` along a late path, so it may now only buffer.

One call of the router left 260 to 342 violations, mostly shorts on M6 over the
register files, with the warning DRT-9910. Later calls cleared them, the fourth
at the latest, and the stage calls the router up to six times. No run stopped
with DRT-1231, so the stage's cure for it is untried.

The first full sign-off failed ``equiv`` on ``u_receive.entry_match[2]``. The
splice of the scan chain had moved a hold buffer that fed both the scan output
and the entry's header compare:

.. code-block:: text

   FAIL  equiv  fail registers: 1 of 3981 registers' next states differ from the
                synthesised netlist: u_receive.entry_match[2]

The splice now moves only the buffers that serve the scan output alone, and the
make rule proves the ECO netlist equal to the patched one, endpoint by endpoint,
before anything reads it. The first edit script had also taken 1,109 cones as
unchanged on random patterns alone. Every cone is now decided by the solver.

With the new flops on the nearest leaf net that had room, ``clknet_leaf_6_clk``,
``clocks`` failed:

.. code-block:: text

   FAIL  clocks  fail port_skew/func/SS/clk: 0.084478 ns (at most 0.044445),
                 u_registers.parity_count[4]$_SDFFE_PP0P_/CLK at 0.07467, mean 0.1591

That leaf feeds clock gates, a level up the tree. The stage now copies a leaf
buffer that clocks flops alone.

Sign-off
--------

The whole sign-off of E1 passed with ``--record``, which wrote the 17 figures of
``ring_engine_eco`` to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ring_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check found no change of pins, pin order, outline or placement beyond
the 31 listed cells, and the goals held: 347 cells added (at most 400), 1,359 nets
rerouted (at most 1,600), 31 removed, none resized or moved. The mutants of the
patched design were all caught (30 of 30), and 18 of 20 in control logic. An earlier
testbench patch read the ring engine's pins by hierarchy, which ``design`` failed
(``bench/inside``), and the RTL patch alone left the parity trees untested
(mutant 8 survived).

The ECO tile's sign-off (``gemv_tile_eco``, with ``--record`` on the same build)
passed every check but ``frozen``, which stopped at once:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The ECO leaves the top's layout as it was, so the ECO tile's DEF is the frozen top's,
first by path and then as a copy in ``build/gemv_tile_eco``, and the command refuses
both. The item stands in ``signoff/pending`` as a tool item, and ``make
eco_tile_frozen`` holds the ECO tile's DEF and the ring engine's abstract to the
frozen files byte for byte instead. The tile's other figures equal the frozen top's:
+121.9 ps of setup at SS, +16.4 ps of hold at FF, and 1.12% (VDD) and 1.10% (VSS) of
drop with the ECO ring engine at its own 71.98 mW. Its mutant check caught all but
mutant 24, which is the frozen top's survivor 23.

The tile with this ring engine is signed off in ``gemv_tile_eco`` and timed flat by
``make flat_timing_eco``, and the lengthened chain is shifted by ``make
own_checks_eco``. Their figures are in the record "Release 1.0".
