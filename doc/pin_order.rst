Prawn-GEMV pin order
====================

The tile's north edge abuts two neighbours, the NoC router and the link controller.
Each of them fixes the order of its pins in its own interface table, and the tile's
ring, weight-fill, activation and result pins follow that order so that the wires
between the two dies run straight. This document keeps the agreed abutment order of
both neighbours and the order of the west edge. The layout reads it from the files in
``flow/pins``, which you generate from the tables below with this command::

   python3 scripts/pin_order.py

Run it again, and commit its output with the document, whenever a table changes.
``python3 scripts/pin_order.py --check`` fails if the files no longer match the
tables, or if a top port of the Prawn-GEMV interface (section Top ports) is missing,
repeated or on the wrong edge.

Reading the tables
------------------

Each table lists pins in the order in which they stand along the edge: west to east
on the north edge, north to south on the west edge. A row with a repeat is laid
down once for each value of ``k``, in rising order, before the next row starts. A
bit range is written high to low as usual, but its lowest bit stands first, so that
``act_data[7:0]`` runs from ``act_data[0]`` in the west to ``act_data[7]`` in the
east.

North edge
----------

.. list-table:: North edge arrangement
   :header-rows: 1

   * - stretch
     - neighbour
     - pins
   * - west of the centre
     - NoC router
     - NoC router pin order
   * - centre
     - clock and reset
     - ``clk``, ``rst_n``
   * - east of the centre
     - link controller
     - link controller pin order

Every north pin is on M5, at a pitch of 0.192 um, which is every fourth M5 track. The
``clk`` pin stands at the middle of the edge, as the Prawn-GEMV specification
(section Clock plan) requires. The 454 pins of the NoC router then take about 87 um
west of it and the 301 pins of ``rst_n`` and the link controller about 58 um east.
A place that falls on one of the top's M5 supply straps is skipped, which adds about
5% to both lengths, so the north pins run from about 107 um to 259 um.

``u_ring`` stands at the centre of the north band, about 136 um wide. Every ring pin
is therefore directly above it, as are all but the westmost 23 um of the NoC
router's stretch. The result bits in that overhang, about 32 of them, and every
activation bit turn west or east in the top strip. The weight-fill bits end at the
fill port registers in the strip, which feed the fill stage at the centre of the die.
The ring engine's own north pins should stand directly under the ring and result
pins, so that those wires drop straight through the strip.

Link controller pin order
~~~~~~~~~~~~~~~~~~~~~~~~~

The link controller interleaves its two directions byte by byte, so that each byte
lane of a flit enters and leaves the tile at one place. Lane 0 (bits 31:0) lies
furthest west, where the ring engine keeps lanes 0 and 1.

.. list-table:: Link controller pin order
   :header-rows: 1

   * - group
     - repeat
     - pins
   * - byte lanes
     - k = 0 to 15
     - ``ring_in_data[8k+7:8k]``, ``ring_out_data[8k+7:8k]``
   * - headers
     -
     - ``ring_in_hdr[19:0]``, ``ring_out_hdr[19:0]``
   * - valids
     -
     - ``ring_in_valid``, ``ring_out_valid``
   * - credits
     -
     - ``ring_in_credit``, ``ring_out_credit``

NoC router pin order
~~~~~~~~~~~~~~~~~~~~

The NoC router spreads its three streams evenly over its edge: each group of seven
pins carries four weight-fill bits, two result bits and one activation bit. The
handshakes of all three follow the last group.

.. list-table:: NoC router pin order
   :header-rows: 1

   * - group
     - repeat
     - pins
   * - data
     - k = 0 to 63
     - ``wfill_data[4k+3:4k]``, ``res_data[2k+1:2k]``, ``act_data[k]``
   * - handshakes
     -
     - ``wfill_valid``, ``wfill_ready``, ``act_valid``, ``act_ready``,
       ``res_valid``, ``res_ready``

West edge
---------

The register port, its clock and reset, and the scan pins sit on the west edge, on M4
at a pitch of 0.192 um. The stretch of 135 pins, about 26 um, is centred on the north
band, beside the register-port logic in the west region. Below the band the slices
fill the core up to 2.5 um from its west edge, which leaves no room for wires from
pins there.

.. list-table:: West edge pin order
   :header-rows: 1

   * - group
     - repeat
     - pins
   * - register clock and reset
     -
     - ``reg_clk``, ``reg_rst_n``
   * - register request
     -
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
   * - register response
     -
     - ``reg_ack``, ``reg_rdata[31:0]``
   * - test controls
     -
     - ``scan_en``, ``test_mode``
   * - scan chains
     - k = 0 to 23
     - ``scan_in[k]``, ``scan_out[k]``

Compact derivative
------------------

The compact derivative keeps every pin of the released tile on its edge, in the order
of the tables above, with the same layer and shape. Its die is 373.14 um wide, 24.30 um
less, so ``clk`` moves from 198.732 um to 186.588 um, the M5 track nearest the new
middle, a shift of exactly 253 tracks. Every north pin keeps its released offset from
``clk``, so the north pins run from 95.34 um to 247.02 um and a neighbour that abuts
the edge only shifts with its centre. The top's M5 supply straps and the ring engine's
origin keep their released offsets from ``clk`` too, because the rule that skips
places under a strap would otherwise move some pins against ``clk``. ``make
compact-pins`` compares every pin of the derivative with the released top and fails
on any pin that changes edge, order, layer or shape, or any north pin whose offset from
``clk`` differs, as it does on a copy with one pin shifted by one track.

The west pins stay centred on the north band, which stands 10.80 um lower than
released, so they run from 168.64 um down to 142.91 um. The hand-off's LEF and DEF give
every place.

