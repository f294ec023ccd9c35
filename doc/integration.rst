Prawn-GEMV integration notes
============================

These notes are for placing the tile in the accelerator. The ports, protocols and
registers are in the Prawn-GEMV interface, and the design behind them in the
Prawn-GEMV specification.

Hand-off views
--------------

The tile reaches chip integration as one folder for each version of the design.
``build/handoff/frozen/`` holds the signed-off tile, and ``build/handoff/eco/`` holds
the ECO version, whose ring engine checks lane parity while the top's layout stays as
it was. Both folders contain the same file names. In the ECO folder the tile's GDS and
timing models and every ring engine file come from the ECO ring engine, and the other
files equal those of the frozen folder.

.. list-table:: Files of a hand-off folder
   :header-rows: 1

   * - file
     - contents
     - how it is made
   * - ``gemv_tile.gds``
     - layout of the tile, with both partitions and the kit's cells merged in (the
       SRAM and register-file macros stay black boxes)
     - the top's final stream for the frozen tile, and for the ECO tile the top's final
       DEF streamed again with the ECO ring engine's layout, which is also written to
       ``build/gemv_tile_eco/8_final.gds`` for the ECO tile's sign-off
   * - ``gemv_tile.lef``
     - abstract of the tile, with every layer in use blocked over the die
     - ``write_abstract_lef`` on the top's final database
   * - ``gemv_tile_ss.lib``, ``gemv_tile_tt.lib``, ``gemv_tile_ff.lib``
     - timing model of the tile at the SS, TT and FF corners
     - ``write_timing_model``, one session for each corner with only that corner's
       libraries and partition views loaded, from the functional constraints without
       their ``set_driving_cell`` line and the top's extracted parasitics
   * - ``gemv_tile.v``, ``mac_slice.v``, ``ring_engine.v``
     - netlist of each level after scan, clock tree and repair, in which the top
       instantiates the partitions as blocks
     - the final stage of each level
   * - ``gemv_tile.spef``, ``mac_slice.spef``, ``ring_engine.spef``
     - parasitics of each level
     - one extraction of the final layout, which serves every corner because the kit
       has one set of RC rules
   * - ``mac_slice.lef``, ``ring_engine.lef``
     - abstracts of the partitions, with signal pins on M4 and M5 and supply pins on M6
     - the partitions' views
   * - ``mac_slice_slow.lib``, ``_typical.lib``, ``_fast.lib`` and the same for
       ``ring_engine``
     - timing models of the partitions
     - the partitions' views, each corner in a session of its own
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` for every level
     - constraints of functional and scan shift mode, in ps and fF
     - copied from the repository, except the ECO ring engine's functional
       constraints, which are the copy in its views
   * - ``MANIFEST.txt``
     - the SHA-256 checksum and the source of every other file, and the commit it was
       built at
     - written last, once the check below has passed

Using the views
~~~~~~~~~~~~~~~

The tile's models name their corner after the process (``ss``, ``tt``, ``ff``), while
the partitions' views name it ``slow``, ``typical`` and ``fast``. Always use files of
one corner together.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - tile model
     - partition views
     - cells
   * - SS, 0.63 V, 100 °C
     - ``gemv_tile_ss.lib``
     - ``*_slow.lib``
     - ASAP7 SS
   * - TT, 0.70 V, 25 °C
     - ``gemv_tile_tt.lib``
     - ``*_typical.lib``
     - ASAP7 TT
   * - FF, 0.77 V, 0 °C
     - ``gemv_tile_ff.lib``
     - ``*_fast.lib``
     - ASAP7 FF

The SRAMs and register files have one typical view, which serves every corner.

To place the tile as a block, read ``gemv_tile.lef`` and the tile model of each corner.
The models time functional mode only (``clk`` at 888.9 ps and ``reg_clk`` at 4 ns),
and they include the tile's own clock insertion delay. Because they were written
without the driving cell of the tile's constraints, your drivers and loads set the
port slews. The models also leave out every path exception that has ``-to`` or
``-through``, so they can be tighter than the tile's constraints. Note that this
gives ``scan_en`` plain setup and hold checks against ``reg_clk``, which the
functional constraints replace by a bound of one ``clk`` period and no hold check.
Apply the same exception at the chip level. ``test_mode`` has no arc because
functional mode holds it at 0, and ``ring_out_hdr[19:16]`` have pins but no arcs
because the ring engine ties them to 0.

To time scan shift, or to time the tile flat, read the netlists of all three levels,
link ``gemv_tile``, and read ``gemv_tile.spef`` followed by each partition's SPEF with
``-path`` (``u_slice0`` to ``u_slice3`` for ``mac_slice.spef``, ``u_ring`` for
``ring_engine.spef``). Then read ``gemv_tile.func.sdc`` or ``gemv_tile.shift.sdc`` for
the mode. Every SDC sources the sign-off command's ``sdc.tcl``, which places the port
budgets at the mean clock arrival of the registers, so that file must be found at
``/opt/signoff/sdc.tcl`` or the two lines that use it must be changed.

Checking a folder
~~~~~~~~~~~~~~~~~

Each line of ``MANIFEST.txt`` below its header gives a checksum, a file name and the
file's source. To check the files that you received, run this in the folder::

   grep -v '^#' MANIFEST.txt | cut -d' ' -f1-3 | sha256sum -c

Before the manifest is written, the build checks that each tile model and the tile's
abstract have a pin for every port bit of ``gemv_tile.v`` (891 bits), with the same
direction, and it fails otherwise. With ``HANDOFF_SELF_TEST=1`` it also shows that the
check fails on a copy of the SS model cut to half its lines.

.. list-table:: Tile models of release run R28, as their sessions print them
   :header-rows: 1

   * - model
     - worst setup slack, frozen and ECO
     - worst hold slack, frozen and ECO
     - timing arcs
   * - ``gemv_tile_ss.lib``
     - +97.7 ps, +96.7 ps
     - +31.8 ps, +31.8 ps
     - 1,776
   * - ``gemv_tile_tt.lib``
     - +203.4 ps, +202.7 ps
     - +21.9 ps, +21.9 ps
     - 1,776
   * - ``gemv_tile_ff.lib``
     - +264.0 ps, +263.5 ps
     - +16.4 ps, +16.4 ps
     - 1,776

Building the hand-off
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds both folders, and ``make handoff-frozen`` or
``make handoff-eco`` builds one. The ECO folder can be built only once the ECO ring
engine's layout (``build/ring_engine_eco/8_final.gds``) and its views
(``build/views_eco``) exist, and ``make handoff-eco`` fails until then. Every file is
copied or written again when the content of one of its sources changes, and a missing
source that make cannot build stops the build. Session logs and the constraints that the models were
written from are kept in ``build/handoff/work/``.

Every file of the hand-off is built by ``make handoff`` from the repository and the
layouts, and none of them is committed.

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
ones too: the sign-off drop of 1.12% (VDD) and 1.10% (VSS) at the top (run R27) is
computed with ideal sources on all of them, and the chip's bump plan must feed them.
The drop limit of 3% per rail is shared out as 1.75% at the top and 1.25% in each
partition, and the chip's own grid drop comes on top. A trial with micro-bumps on a
43.2 um checkerboard was made on an earlier grid (run R20) and read 3.4 to 3.6%; it
was not repeated on this one.

Budgets, pin orders and runs
----------------------------

Each partition port has a budget in its partition's constraints, derived in the
Prawn-GEMV partition budgets. The north and west pin orders are written from the
link controller's and the NoC router's interface tables in the Prawn-GEMV pin order,
and ``scripts/pin_order.py`` writes ``flow/pins/`` from them. The runs that decided
the layouts, with their figures, are in the runs table of the repository.

Lane parity ECO
---------------

The ECO tile differs from the frozen tile only inside ``u_ring``. Its pins, pin order,
outline, abstract and the top's layout are the frozen ones, so a chip floorplan made
for the frozen tile takes the ECO tile unchanged. What changes at the ports and
registers is given in the Prawn-GEMV interface, section Lane parity:

* The link controller must send even parity for each 32-bit lane in
  ``ring_in_hdr[19:16]``. A flit with wrong parity is still taken, summed and sent
  on, and is only counted.
* ``ring_out_hdr[19:16]`` stays 0. The link controller generates the parity of the
  flits that it sends on from the tile.
* ``RING_PARITY`` (0x10F0) and ``RING_PARITY_ERRORS`` (0x10F4), which read 0 in the
  frozen tile, hold the sticky error bit and the saturating count of flits in error.
  A core reset clears both, and a register reset alone does not.
* Scan chain 18 of the tile (chain 2 of ``u_ring``) is 21 flip-flops longer, 1,011
  instead of 990.

The ECO is signed off at the ring engine, whose configuration holds it to the frozen
ring engine. The ECO tile's sign-off has no frozen check, which reads not applicable,
because its top-level layout is the frozen top's file. ``make eco_tile_frozen`` shows
that the ECO tile's DEF and the ring engine's abstract equal the frozen ones byte for
byte.

The ECO's timing models come from the ECO ring engine's views. Its ring engine has
+39.9 ps of setup at SS and +11.8 ps of hold at FF by its own sign-off, and the tile
times flat at +39.1 ps of setup and +12.3 ps of hold (run E1). The static drop of the
ring engine stays at 0.99%, and the chip's grid feeds it as for the frozen tile.

