Top sign-off
============

Runs R18 to R21, R23 and R24 are whole sign-off runs of ``gemv_tile`` on its routed
layout, each with ``signoff run signoff/gemv_tile.toml`` and ``patience = 2``. Each
took about 13 minutes. The figures are the command's own, at SS for setup.

First run (R18)
---------------

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.002622 ns, scan_in[20] to u_act_buffer.port_data[35]$_DFF_P_/SI
   FAIL  constrained  endpoints/func: ring_out_hdr[16], ring_out_hdr[17], ring_out_hdr[18], ring_out_hdr[19]
                      crossings/func: clk to reg_clk: no bound on the paths to reg_rst_n_q$_DFF_P_/SE ...
   FAIL  crossings    unlisted/func: 96 crossings with no [[crossing]] entry
   FAIL  lvs, drc     gds/cells: u_ring (ring_engine) is not at its place in the GDS ...
   FAIL  ir           drop/VDD: 2.1921 %, drop/VSS: 3.2981 % (at most 2), at u_slice1
   FAIL  levels       ring_engine: no run of its own has judged this GDS

The fixes, in the order of the list:

* Hold. Input ports miss hold by design unless delayed: a port's check starts at a
  register near the mean arrival, early by its derate, and ends at a port register
  late by its own, some 35 ps apart at SS with the top's latency of about 330 ps. The
  hold margin went from 5 to 10 ps, and the hold repair may now use the LVT delay
  cells, which took about 640 cells a repair where plain buffers took 1,100.
* Scan enable. ``scan_en`` had an input delay on ``reg_clk`` too, with false paths
  between the clocks, which left the crossings unbounded. It now has its ``clk`` delay
  only, and its paths to the ``reg_clk`` flops are bounded by one ``clk`` period, as the
  register-port crossings are.
* Reserved header bits. The ring engine drives ``ring_out_hdr[19:16]`` from ties, so
  its view has no arc to them. Both modes now hold those pins at 0 by case analysis.
* Crossings. The request, busy and acknowledge levels are listed as synchronizers, the
  held access and read data as qualified, and both resets with their synchronizers.
* Stream. The merge script dropped the partitions: it had retargeted copies of the
  instances, not the instances. It now checks that the GDS holds every partition as
  often as the DEF does, and that check fails on the old merge.
* Drop. A slice's current reaches its M6 pins through the top's M7 straps. Straps of
  0.544 um everywhere, with M8 at 10.8 um, cost the strip its M7 tracks, and the
  detailed route left 2,533 violations there. The M7 straps over the slices alone now
  stand at 0.544 um and 5.4 um.

Second run (R19)
----------------

Everything passed but ``ir``, ``levels`` and ``record``:

.. code-block:: text

   FAIL  ir   drop/VDD: 2.1469 % (at most 2), 15 mV at u_act_buffer.u_abuf0.u_macro (80.342, 163.728)
              drop/VSS: 2.3021 % (at most 2), 16.1 mV at u_slice1 (149.742, 66.42)

An activation SRAM's M4 supply pins met the top's grid only at the two thin M5 straps
that cross it, and the slices' M7 straps met M8 only every 21.6 um. The SRAMs now have
M5 straps of their own at 2.16 um, and M8 stands at 10.8 um. A static analysis with
the command's own script on the placed layout read 1.11% (VDD) and 1.59% (VSS) before
the next run.

Third run (R20)
---------------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   FAIL  levels       ring_engine: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for gemv_tile
   SIGNOFF FAIL gemv_tile (not signed off): 28 passed; failed: levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - R18
     - R19
     - R20
   * - setup slack, func SS (ps)
     - +116.1
     - +111.7
     - +107.4
   * - hold slack, worst corner (ps)
     - -2.6
     - +3.2
     - +3.3
   * - static drop, worst rail
     - 3.30%
     - 2.30%
     - 1.59%
   * - cell area (um2)
     - 1,067.7
     - 1,034.6
     - 1,000.8

Both items stand in ``signoff/pending``. The ring engine's last whole run passed, but
on an earlier stream of its GDS, and the top records no figures until it passes. R20
found the partitions' runs through the ``report`` key of each ``[[macro]]``. The
configuration now names no report, so that the top finds the runs that ``make
signoff`` writes to ``build/signoff``.

Supply feed and what is not checked
-----------------------------------

The top is fed over its M9 straps, which are its supply pins, as a tile whose straps
meet the chip's mesh along their length. A trial with micro-bumps on a 43.2 um
checkerboard over the tile's own M9 read 3.4% (VDD) and 3.6% (VSS), so bumps that
sparse need a denser M9 than this grid has.

The ring engine's power is not in these figures. The check counts a block's power
from its own passing run, and no run has yet judged the current ring engine GDS. The
check also feeds each block's current into the middle of each of its supply pin
shapes. The ring engine's run gives it 71.9 mW, which enters under M7 straps sparser
than those over the slices, so ``ir`` was expected to fail once a run of the ring
engine judged its current GDS.

Run R21 did that. The ring engine's whole run on its current GDS ended SIGNOFF PASS,
and the top's whole run then failed ``ir``, with the other checks as in R20:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 432 s
           fail drop/VDD: 6.5346 % (at most 2), 45.7 mV at u_ring (198.558, 166.614)
           fail drop/VSS: 5.403 % (at most 2), 37.8 mV at u_ring (198.558, 166.23)

The worst point is the middle of ``u_ring``, where its current enters the top through
the middle of its M6 supply pins. The four slices counted for nothing in R21: their
power comes from their own passing run, and the last one had judged an earlier
stream of their GDS. A whole run of ``mac_slice`` on its current GDS passed after R21
(42.46 mW a slice), so every later top run counts all five partitions.

Run since R21: the flat timing of that top with the partitions' netlists and
parasitics passed, and the layout figures passed on the routed DEFs. Not run on it:
the scan-shift script on the routed top, and a second draw of the DRC deck's windows
(it checked 160 of 800).

Feed columns (R22 to R24)
-------------------------

The run's current file (``ir/VDD.current.csv``) shows each partition's current
entering the top at one node in the middle of each of its M6 pin shapes, and the
kit's resistances that the run uses are 0.38 to 0.40 ohm a square from M6 to M9 and
6.3 to 8.2 ohm a cut from V6 to V8. The ring engine's 72 mW so arrive at 13
points a net, 7.9 mA each, on pins 0.288 um wide (1.3 ohm a micron); in R21 the
nearest M7 straps stood 3.7 and 7.1 um from that point, and the M8 straps then
carried the current sideways to M9 straps 5 to 16 um away.

The grid now climbs straight up from those points (``flow/gemv_tile_pdn.tcl``, with
its settings in ``flow/gemv_tile_settings.tcl``):

* over the middle of each partition copy's pins, a feed column of six 0.544 um M7
  straps at 0.64 um alternating VDD and VSS over the ring engine, and over a slice
  the pair of its 5.4 um straps laid astride the middle;
* a narrow M8 row of each net over each pair of pin rows, 0.48 um wide, so that the
  vias from M6 to M9 stack;
* M9 supply straps of 0.48 um over the column's M7 straps, wide M8 rows in the bands
  between pin rows, and M9 pairs at 21.6 um clear of the columns.

While this layout was being developed, the grid builder dropped straps that came too
close to another set's strap of the other net, without a message. The grid stage so
looks for every feed shape (``flow/gemv_tile_feed_check.tcl``); on the grid of R21 it
finds 166 of them missing and fails, and on the new grid none. Each run of the stage
then cuts one M9 feed strap and one M8 row out of the grid in memory, after the
database is written, and the check must find them missing: it finds 5 (the M8 row
runs over all four slices).

R22 routed the new grid with no violations, but the final top held only +1.6 ps at FF
on the input port ``act_data[37]``, and flat timing failed by 3.6 ps on the same path:
the detailed route moved the port paths by up to 13 ps from the global route's
estimate, and flat timing counts the port budgets from the mean arrival over all
registers, about 5 ps earlier than over the top's own. R23 raised the hold margin of
the repairs at the tree and global route from 10 to 15 ps and added a stage,
``7_eco``, that extracts the routed layout, repairs hold to 10 ps on those parasitics,
places the 88 new cells and routes only what changed, again with no violations. The
final top then holds +11.3 ps at FF in the flow's own report, and flat timing passes
(+63.0 ps setup, +5.4 ps hold at FF).

The whole run of R23 passed every check but ``ir``, whose only failures were the
pending rows that no longer had anything to excuse, and ``record``, which waited for a
passing run. With the rows removed, R24 ran once with ``--record`` on the same layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed
           setup/func/SS:  0.13345 ns, scan_en to u_slice1/scan_en
           output_setup/func/SS: 0.10542 ns, u_ring/res_data[23] to res_data[23]
           hold/func/FF:   0.011775 ns, u_fill_path.slice_data[144] to u_fill_path.slice_valid[3] (SI)
   PASS  power        260.4 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.3276 % (at most 2), 9.29 mV at load_slew1790 (249.075, 135.54)
           drop/VSS: 1.1691 % (at most 2), 8.18 mV at load_slew6099 (151.335, 135.27)
   PASS  drc          3 of 3 items passed (the deck on 160 of the die's 800 windows)
   PASS  levels       mac_slice, ring_engine: their reports say PASS
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gemv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A second draw of the DRC deck's windows on the same layout (``--only drc --seed 2``,
its own output folder) passed as well: another 160 of the 800 windows, with 108,608
markers in the 19 rules that stock blocks break too.

The worst drop now lies at top cells in the channel above the slices, not at a
partition. The figures of R24 are in ``runs/signoff.csv``. The micro-bump trial above
was made on the grid of R20 and was not repeated on this one.

Drop of both levels
-------------------

The sign-off command judges each level on its own: a partition's run feeds its M6
pins as ideal sources, and the top's run feeds each partition's current into the
middle of its pin shapes. The sum of the two bounds the drop that a partition's cells
see on the chip. The figures below are the worst drop of each partition's own passing
run and the top's drop at that partition's feed point in R24 (``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv`` of that run), in percent of 0.7 V.

.. list-table::
   :header-rows: 1

   * - partition
     - own run, VDD / VSS
     - top at its pins (R24), VDD / VSS
     - sum, VDD / VSS
     - limit
   * - ``u_slice0`` to ``u_slice3`` (``mac_slice``, R16)
     - 0.75 / 0.71
     - 0.41 / 0.41
     - 1.16 / 1.12
     - 3
   * - ``u_ring`` (``ring_engine``, R21)
     - 0.81 / 0.99
     - 0.55 / 0.55
     - 1.36 / 1.54
     - 3

No flat drop analysis of the whole tile was run: the sign-off command reads a
partition at the top as a block, and no other flat analysis was made, so the sum
stands in for the flat figure that the design review asks for.
