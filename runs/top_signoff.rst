Top sign-off
============

Runs R18 to R20 are whole sign-off runs of ``gemv_tile`` on its routed layout, each
with ``signoff run signoff/gemv_tile.toml`` and ``patience = 2``. Each took about 13
minutes. The figures are the command's own, at SS for setup.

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
the middle of its M6 supply pins. The fix belongs in the top's grid over the ring
engine: M7 straps as dense as over the slices, and more M8 and M9 over the north band.
It stands in the pending list with these figures.

Run since: the flat timing of this top with the partitions' netlists and parasitics
passes (the Prawn-GEMV own checks, section Flat timing), and the layout figures pass
on the routed DEFs. Not run: the scan-shift script on the routed top, and a second
draw of the DRC deck's windows (it checked 160 of 800).
