Prawn-GEMV integration notes
============================

These notes are for placing the tile in the accelerator. The ports, protocols and
registers are in the Prawn-GEMV interface, and the design behind them in the
Prawn-GEMV specification.

Hand-off views
--------------

The tile reaches chip integration as one folder for each version of the design.
``build/handoff/frozen/`` holds the signed-off tile, ``build/handoff/eco/`` holds
the ECO version, whose ring engine checks lane parity while the top's layout stays as
it was, and ``build/handoff/grade_1250/`` holds the 1.25 GHz grade (see 1.25 GHz grade
below). All three folders contain the same file names. In the ECO folder the tile's GDS and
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
       libraries loaded, from the folder's netlists linked flat with the folder's SPEF,
       and the folder's functional constraints without their ``set_driving_cell`` line
       (see Model check)
   * - ``gemv_tile.v``, ``mac_slice.v``, ``ring_engine.v``
     - netlist of each level after scan, clock tree and repair, in which the top
       instantiates the partitions as blocks
     - the final stage of each level
   * - ``gemv_tile.spef``, ``mac_slice.spef``, ``ring_engine.spef``
     - parasitics of each level, for every corner
     - OpenROAD's extraction of the level's final DEF with the kit's rules and via
       resistances, as sign-off extracts (see Parasitics)
   * - ``mac_slice.lef``, ``ring_engine.lef``
     - abstracts of the partitions, with signal pins on M4 and M5 and supply pins on M6
     - the partitions' views
   * - ``mac_slice_ss.lib``, ``_tt.lib``, ``_ff.lib`` and the same for
       ``ring_engine``
     - timing models of the partitions
     - the partitions' views, each corner in a session of its own, with the library
       renamed after the file
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` for every level
     - constraints of functional and scan shift mode for this folder's layouts, in ps
       and fF, in plain SDC
     - the repository's constraints resolved for the level's final layout (see
       Constraints), the ECO ring engine's functional ones from the copy in its views
   * - ``MANIFEST.txt``
     - the SHA-256 checksum and the source of every other file, and the commit it was
       built at
     - written last, once the check below has passed

Using the views
~~~~~~~~~~~~~~~

Every timing model names its corner after the process (``ss``, ``tt``, ``ff``), in its
file name and in its library name. Always use files of one corner together.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - tile model
     - partition views
     - cells
   * - SS, 0.63 V, 100 °C
     - ``gemv_tile_ss.lib``
     - ``mac_slice_ss.lib``, ``ring_engine_ss.lib``
     - ASAP7 SS
   * - TT, 0.70 V, 25 °C
     - ``gemv_tile_tt.lib``
     - ``mac_slice_tt.lib``, ``ring_engine_tt.lib``
     - ASAP7 TT
   * - FF, 0.77 V, 0 °C
     - ``gemv_tile_ff.lib``
     - ``mac_slice_ff.lib``, ``ring_engine_ff.lib``
     - ASAP7 FF

The SRAMs and register files have one typical view, which serves every corner.

To place the tile as a block, read ``gemv_tile.lef`` and the tile model of each corner.
The models time functional mode only (``clk`` at 888.9 ps and ``reg_clk`` at 4 ns),
and they include the tile's own clock insertion delay. Their clock-to-output arcs hold
no on-chip variation, and their setup and hold arcs hold the tile's own (0.95 early,
1.05 late on cells and wires). Derate the tile's cell delays as your own cells, so that
your timer takes 5% off the early and adds 5% to the late clock-to-output times. A
timer that leaves macros underated reads those times up to 5% optimistic, about
35 ps at SS. Because they were written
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
the mode. To time the tile as sign-off does, read the partitions' models of the corner
in place of their netlists and SPEF.

The kit's clock gates (``ICG*`` in its SEQ libraries) give their ``CLK`` to ``GCLK``
arcs the condition that ``ENA`` or ``SE`` is high. Where case analysis holds ``SE``, as
in shift mode, OpenSTA then loses the rising clock behind every gate and misses the
paths that it starts (the slice's shift setup slack at SS reads 9,299.8 ps instead of
9,154.6 ps). Sign-off and the timing check below read copies of the SEQ libraries
without that condition on the ``GCLK`` arcs. Do the same, or check that your timer
keeps both arcs of every clock gate in shift mode.

Constraints
~~~~~~~~~~~

The repository's constraints count every port budget from the mean clock arrival at
the level's registers, which a procedure of the sign-off command (``at_mean_arrival``)
finds when the file is read. The hand-off's SDC files are these constraints resolved for the level's final
layout, so that any timer can read them. They contain no Tcl beyond SDC and source
nothing. Each port budget counts from one named register clock pin
(``-clock clk -reference_pin [get_pins {...}]``), the clocks are propagated, and the
comments of the source are kept. The header of each file names its source, the layout
and the parasitics that it was resolved for.

``flow/handoff_constraints.tcl`` loads the level's final database with the SS, TT and
FF libraries and the hand-off's parasitics, reads the source constraints as sign-off
does, and takes the register pin that ``at_mean_arrival`` picks with all three corners
loaded.
That pin is the one whose clock arrival, midway between early and late, is nearest the
mean at every corner, by the largest of its three offsets. Sign-off times each mode and
corner in a session of its own, so it picks the pin nearest the mean at that corner
alone, which is another register at each corner.

.. list-table:: Reference pins of release run R29 (the same as in R28), with their offsets from the mean clock arrival at SS, TT and FF
   :header-rows: 1

   * - level
     - design
     - clock
     - reference pin
     - offsets (ps)
   * - ``mac_slice``
     - frozen and ECO
     - ``clk``
     - ``gen_column[4].u_column.acc_q[3]$_DFF_P_/CLK``
     - +0.01, -0.16, -0.13
   * - ``ring_engine``
     - frozen
     - ``clk``
     - ``u_receive.gen_entry[6].data_q[41]$_DFF_P_/CLK``
     - +0.07, -0.03, -0.12
   * - ``ring_engine``
     - ECO
     - ``clk``
     - ``u_registers.parity_count[12]$_SDFFE_PP0P_/CLK``
     - +0.04, -0.06, +0.06
   * - ``gemv_tile``
     - frozen and ECO
     - ``clk``
     - ``u_reg_core.rb_wdata[22]$_DFF_P_/CLK``
     - +1.01, -0.17, -1.03
   * - ``gemv_tile``
     - frozen and ECO
     - ``reg_clk``
     - ``u_reg_port.hold_addr[14]$_DFFE_PP_/CLK``
     - +0.04, -0.00, -0.04

A port budget moves with the early or late clock arrival at its reference pin, and two
pins near the same mean can differ there by more than their midpoints do. Against
sign-off's pin of each corner, the pins above differ by at most 1.87 ps (the frozen
ring engine at SS), and the port-limited slacks differ by as much (see Timing check).
No single pin avoids this, because sign-off's pin changes with the corner.

Parasitics
~~~~~~~~~~

The SPEF of each level is extracted again from its final DEF by OpenROAD, with the
kit's rules and the via resistances of the kit's RC file set on the cut layers, which
is how sign-off extracts. The kit has one set of RC rules, so one file serves every
corner, and in this release it equals sign-off's SS, TT and FF parasitics line for line
below the header. The layout tool's own extraction (``8_final.spef`` of each level)
sets no via resistance, and it differs from OpenROAD's even with one. Timed with it,
the slice has 0.6 ps less setup and 1.3 ps less hold slack at SS than with sign-off's
parasitics.

Checking a folder
~~~~~~~~~~~~~~~~~

Each line of ``MANIFEST.txt`` below its header gives a checksum, a file name and the
file's source. To check the files that you received, run this in the folder::

   grep -v '^#' MANIFEST.txt | cut -d' ' -f1-3 | sha256sum -c

Before the manifest is written, the build checks that each tile model and the tile's
abstract have a pin for every port bit of ``gemv_tile.v`` (891 bits), with the same
direction, and that the library in every Liberty file is named after the file. It
fails otherwise. With ``HANDOFF_SELF_TEST=1`` it also shows that the check fails on a
copy of the SS model cut to half its lines and on a copy of the FF model with its
library renamed.

.. list-table:: Tile models of the R29 layouts, written again with the flat sessions, as these print them
   :header-rows: 1

   * - model
     - worst setup slack, frozen and ECO
     - worst hold slack, frozen and ECO
     - timing arcs
   * - ``gemv_tile_ss.lib``
     - +70.1 ps, +45.8 ps
     - +31.6 ps, +29.6 ps
     - 1,776
   * - ``gemv_tile_tt.lib``
     - +203.5 ps, +203.0 ps
     - +19.9 ps, +17.2 ps
     - 1,776
   * - ``gemv_tile_ff.lib``
     - +262.7 ps, +262.2 ps
     - +13.0 ps, +11.7 ps
     - 1,776

The sessions time the tile flat, so these slacks include the partitions' own paths
and are not those of the top with the partitions' views. The slacks do not enter the
arcs.

Timing check
~~~~~~~~~~~~

``make handoff_sta`` times every level of both folders in OpenSTA with the folder's
own files, and compares the worst setup and hold slack of each mode at SS and FF with
the sign-off figures of the same layouts. The session reads the kit's libraries (the
SEQ ones without the clock gates' condition, see Using the views), the level's netlist,
its SPEF and its resolved SDC, and for the top the partitions' models of the corner,
because sign-off times the top with the partitions as blocks. It uses only
``read_liberty``, ``read_verilog``, ``link_design``, ``read_spef``, ``read_sdc`` and
reports. The ECO folder's slice is compared with the frozen slice's sign-off, which
timed the same layout.

A figure passes when it is within 1 ps of sign-off's, plus the largest difference in
early or late clock arrival between the file's reference pin and sign-off's pin of that
corner, which the check measures in the same session and which must stay under 3 ps.
The check fails on any other
difference, on a missing figure or sign-off report, on a sign-off report whose DEF,
LEF or Liberty inputs have changed since, and on a line that it can't parse. It writes
its table to ``build/handoff/work/sta/table.txt``. With ``HANDOFF_SELF_TEST=1`` it also
times a copy of the frozen slice's functional constraints whose first input budget is
50 ps higher, and it fails unless that copy fails.

The sign-off figures exist only after a sign-off run, so ``make handoff`` does not run
the check. ``make signoff`` runs it after the sign-off of all five configurations. It
takes about 3 minutes.

.. list-table:: Worst slack in ps of release run R29 (commit 0cfdb29), hand-off timing and sign-off, equal to those of R28
   :header-rows: 1

   * - level
     - design
     - mode
     - corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
     - pin
   * - ``mac_slice``
     - frozen and ECO
     - func
     - SS
     - 43.482
     - 43.572
     - 34.965
     - 34.965
     - 0.11
   * - ``mac_slice``
     - frozen and ECO
     - func
     - FF
     - 115.865
     - 114.980
     - 10.634
     - 9.987
     - 0.88
   * - ``mac_slice``
     - frozen and ECO
     - shift
     - SS
     - 9,154.583
     - 9,154.673
     - 34.965
     - 34.965
     - 0.11
   * - ``mac_slice``
     - frozen and ECO
     - shift
     - FF
     - 9,226.964
     - 9,226.079
     - 10.634
     - 9.987
     - 0.88
   * - ``ring_engine``
     - frozen
     - func
     - SS
     - 47.889
     - 46.232
     - 23.267
     - 21.400
     - 1.87
   * - ``ring_engine``
     - frozen
     - func
     - FF
     - 117.574
     - 116.434
     - 13.018
     - 13.018
     - 1.14
   * - ``ring_engine``
     - frozen
     - shift
     - SS
     - 9,158.989
     - 9,157.333
     - 23.267
     - 21.400
     - 1.87
   * - ``ring_engine``
     - frozen
     - shift
     - FF
     - 9,228.674
     - 9,227.533
     - 13.018
     - 13.018
     - 1.14
   * - ``ring_engine``
     - ECO
     - func
     - SS
     - 39.801
     - 39.900
     - 26.875
     - 26.803
     - 0.10
   * - ``ring_engine``
     - ECO
     - func
     - FF
     - 112.242
     - 111.965
     - 11.751
     - 11.751
     - 0.34
   * - ``ring_engine``
     - ECO
     - shift
     - SS
     - 9,150.900
     - 9,151.000
     - 26.875
     - 26.803
     - 0.10
   * - ``ring_engine``
     - ECO
     - shift
     - FF
     - 9,223.341
     - 9,223.065
     - 11.751
     - 11.751
     - 0.34
   * - ``gemv_tile``
     - frozen and ECO
     - func
     - SS
     - 120.732
     - 121.929
     - 31.511
     - 31.511
     - 1.22
   * - ``gemv_tile``
     - frozen and ECO
     - func
     - FF
     - 264.103
     - 263.418
     - 16.377
     - 16.377
     - 1.37
   * - ``gemv_tile``
     - frozen and ECO
     - shift
     - SS
     - 612.148
     - 612.148
     - 31.511
     - 31.511
     - 1.22
   * - ``gemv_tile``
     - frozen and ECO
     - shift
     - FF
     - 739.954
     - 739.954
     - 16.377
     - 16.377
     - 1.37

The last column is the reference pins' difference in clock arrival. No figure differs
from sign-off's by more than that column and 0.01 ps, so the netlists, parasitics,
models and every constraint but the reference pin agree with sign-off. Seven figures
of the table differ by more than 1 ps, all through the reference pin. These are the
frozen ring engine's SS setup (+1.66 ps) and hold (+1.87 ps) and its FF setup
(+1.14 ps) in both modes, and the top's functional SS setup (-1.20 ps), whose worst
path starts at ``wfill_valid``.

The tile models are not compared with sign-off, which times the top with the
partitions' views. ``make tile_models`` compares them with flat timing instead.

Model check
~~~~~~~~~~~

``make tile_models`` compares every port arc of the tile models in every folder with
flat timing of the same folder. OpenSTA links the folder's three netlists, reads
``gemv_tile.spef`` and each partition copy's SPEF with ``-path``, and reads
``gemv_tile.func.sdc`` without its port budgets, driving cell, uncertainty and
``set_max_delay`` bounds, none of which an arc of the model holds. It then times each
clock alone with every data port at zero against it. An input's setup arc is the
period less its setup slack, its hold arc is its hold slack negated, and an output's
late and early clock-to-output times follow from its two slacks in the same way. The
model is read at an ideal clock and input slew and at the constraints' 4 fF load, with
its clock-to-output times derated by the constraints' 0.95 and 1.05 as a chip would
derate them.

Each arc of each bit, rising and falling, must agree with flat timing within 2 ps,
which is a quarter of a percent of the 1.25 GHz grade's period. In the release run R32
the models of the frozen and the ECO tile differ by at most 1.5 ps, on a late
clock-to-output time (``res_data[125]`` at SS), and by at most 0.3 ps on setup and
hold arcs. The cause of the 1.5 ps was not traced. The grade's models differ by at most
1.5 ps on clock-to-output times and 0.6 ps on setup arcs, except one arc, which fails
the check (see Hold arc of wfill_valid in the 1.25 GHz grade's model). The check also fails on a missing model, session or pin and on a session that
did not end, and its self-test shows that a copy of the SS model with one setup arc 20
ps higher fails. ``TILE_MODELS_DESIGNS`` names the folders as ``NAME=FOLDER`` pairs
(the three folders of ``build/handoff`` by default, the 1.25 GHz grade's included), so
that another build's hand-off is checked the same way::

   make tile_models TILE_MODELS_DESIGNS="other=OTHER/build/handoff/frozen" TILE_MODELS_OUT=build/tile_models_other

The check reads the folders as they are, so run it after ``make handoff``. In R32 it
took 7.6 minutes for the three folders at three corners, almost all of it in nine flat
sessions of 80 to 101 s, two at a time. Its table is ``build/tile_models/table.txt``.

The models of release 1.0.1 (run R29) were written from the top's database with the
partitions' views and the router's own extraction (``8_final.spef``). Their arcs differ
from flat timing of the R29 layouts by up to 20.7 ps.

.. list-table:: Worst difference in ps, model less flat timing, of each port group of the R29 layouts, and the arc it is on
   :header-rows: 1

   * - port group
     - frozen SS
     - frozen TT
     - frozen FF
     - ECO SS
     - ECO TT
     - ECO FF
     - rewritten, all
   * - ``wfill_data``
     - +20.7 setup
     - -15.6 hold
     - -12.8 hold
     - +20.7 setup
     - -15.6 hold
     - -12.8 hold
     - +0.2
   * - ``scan_out``
     - -15.2 late
     - -14.0 late
     - -13.8 late
     - -15.2 late
     - -14.0 late
     - -13.8 late
     - +1.2
   * - ``scan_in``
     - -14.1 setup
     - -12.2 setup
     - -10.3 setup
     - -14.1 setup
     - -12.2 setup
     - -10.3 setup
     - +0.2
   * - ``act_data``
     - +14.0 setup
     - +9.4 setup
     - -6.9 hold
     - +14.0 setup
     - +9.4 setup
     - -6.9 hold
     - +0.1
   * - ``res_data``
     - +10.4 late
     - +6.4 late
     - -6.3 early
     - +11.0 late
     - +6.9 late
     - -6.1 early
     - +1.5
   * - ``ring_in_data``
     - +8.4 setup
     - +6.6 setup
     - -5.1 hold
     - +8.2 setup
     - +6.4 setup
     - +5.0 setup
     - -0.3
   * - ``scan_en``
     - -6.3 setup
     - -7.5 setup
     - -7.5 setup
     - -6.3 setup
     - -7.5 setup
     - -7.5 setup
     - -0.1
   * - ``ring_in_hdr``
     - +7.1 setup
     - +5.3 setup
     - -4.4 hold
     - +6.9 setup
     - +5.2 setup
     - -4.3 hold
     - +0.1
   * - ``reg_wdata``
     - +6.7 setup
     - +4.5 setup
     - +3.4 setup
     - +6.7 setup
     - +4.5 setup
     - +3.4 setup
     - -0.1
   * - ``ring_out_hdr``
     - +5.6 late
     - +3.3 late
     - +1.8 late
     - +6.3 late
     - +3.8 late
     - +2.2 late
     - +0.7
   * - ``rst_n``
     - +6.0 setup
     - +4.6 setup
     - +3.6 setup
     - +6.0 setup
     - +4.6 setup
     - +3.6 setup
     - 0.0
   * - ``reg_addr``
     - +5.9 setup
     - +3.6 setup
     - +2.6 setup
     - +5.9 setup
     - +3.6 setup
     - +2.6 setup
     - +0.1
   * - ``ring_out_data``
     - +4.9 late
     - +2.8 late
     - -1.8 early
     - +5.4 late
     - +3.2 late
     - -1.6 early
     - +0.9
   * - ``reg_rdata``
     - +4.8 late
     - +2.7 late
     - -2.3 late
     - +4.8 late
     - +2.7 late
     - -2.3 late
     - +0.4
   * - ``res_ready``
     - -4.5 hold
     - -3.5 hold
     - -3.0 hold
     - +4.4 setup
     - +3.5 setup
     - -3.0 hold
     - +0.1
   * - ``res_valid``
     - +3.9 late
     - +2.0 late
     - +0.8 late
     - +4.1 late
     - +2.2 late
     - +0.9 late
     - +0.7
   * - ``wfill_ready``
     - -3.9 early
     - -4.0 early
     - -3.8 early
     - -3.9 early
     - -4.0 early
     - -3.8 early
     - +0.6
   * - ``ring_in_credit``
     - +3.4 late
     - +1.7 late
     - +0.5 late
     - +3.6 late
     - +1.8 late
     - +0.6 late
     - +0.7
   * - ``ring_out_credit``
     - -3.4 hold
     - -2.8 hold
     - -2.5 hold
     - +3.6 setup
     - -2.8 hold
     - -2.5 hold
     - +0.1
   * - ``reg_req``
     - +3.1 setup
     - +2.2 setup
     - +1.6 setup
     - +3.1 setup
     - +2.2 setup
     - +1.6 setup
     - 0.0
   * - ``reg_we``
     - +2.7 setup
     - +1.6 setup
     - +1.1 setup
     - +2.7 setup
     - +1.6 setup
     - +1.1 setup
     - 0.0
   * - ``act_ready``
     - -2.2 early
     - -2.1 early
     - -2.1 early
     - -2.2 early
     - -2.1 early
     - -2.1 early
     - +0.6
   * - ``ring_out_valid``
     - +1.7 late
     - -0.7 early
     - -1.0 early
     - +2.1 late
     - +1.0 late
     - -0.8 early
     - +0.7
   * - ``wfill_valid``
     - -1.6 hold
     - -1.1 setup
     - -1.3 setup
     - -1.6 hold
     - -1.1 setup
     - -1.3 setup
     - +0.1
   * - ``reg_rst_n``
     - +1.3 setup
     - +0.9 setup
     - +0.8 setup
     - +1.3 setup
     - +0.9 setup
     - +0.8 setup
     - 0.0
   * - ``act_valid``
     - +1.3 setup
     - +1.3 setup
     - +1.1 setup
     - +0.9 hold
     - +1.3 setup
     - +1.1 setup
     - +0.3
   * - ``reg_ack``
     - +0.9 late
     - +0.3 late
     - -0.2 early
     - +0.9 late
     - +0.3 late
     - -0.2 early
     - +0.3

A positive setup or late difference is pessimistic and a negative one optimistic. For
hold and early times it is the other way round. The R29 models are optimistic by up to
20.4 ps for hold (``wfill_data`` at SS), 14.1 ps for setup (``scan_in``), 15.2 ps on
late clock-to-output times (``scan_out``) and 9.6 ps on early ones (``res_data``).

Two things in the R29 sessions caused the differences. The first is the router's
extraction, which the top's port paths were timed on. On ``wfill_data[115]``, whose
register is clocked behind a clock gate, OpenSTA reads 9 ps more data delay and 9 ps
less clock delay with it than with the hand-off's SPEF (931.2 ps of setup slack
against 949.2 ps). The second is the partitions' views, which the router wrote from
its own extraction of each partition. Timed with the hand-off's SPEF of the top, the
views put the partitions' pins up to 8 ps (``res_data``) off their netlists. The timer
is not the cause, because the router's timer and OpenSTA agree within 0.05 ps on the
paths compared with the same files, clock paths through the gates included. Nor are the driving cell, the
corners or the writer, because the rewritten models come from the same writer, one
corner a session without the driving cell.

The reference pin of the port budgets moves the slack that a session prints, but no
arc. The R29 session took ``u_fill_path.word[1]$_SDFFE_PP0P_/CLK``, 44 ps earlier than
the mean clock arrival at the top's registers. Against that pin's output budget its
worst path, from ``u_ring`` to ``res_data[21]``, printed +97.7 ps of setup slack at
SS, where sign-off counts the budgets from ``u_reg_core.rb_wdata[22]$_DFF_P_/CLK`` and
finds +121.9 ps.

The model sessions now link the folder's netlists flat and read the folder's own SPEF
and resolved functional constraints, and a session of its own writes the abstract,
which is unchanged. Use models built this way. With the models of release 1.0.1, allow
the table's differences at the ports that it names.

The reset ports have setup (recovery) arcs only, because their hold is a false path.
Their arcs are plain checks against the clock, and the tile's bound of one period
without clock latency must be set at the chip level as the tile's constraints set it.

Building the hand-off
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds both folders, and ``make handoff-frozen`` or
``make handoff-eco`` builds one. The ECO folder can be built only once the ECO ring
engine's layout (``build/ring_engine_eco/8_final.gds``) and its views
(``build/views_eco``) exist, and ``make handoff-eco`` fails until then. Every file is
copied or written again when the content of one of its sources changes, and a missing
source that make cannot build stops the build. Session logs, the constraints that the
models were written from and the timing check's sessions are kept in
``build/handoff/work/``.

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

1.25 GHz grade
--------------

The grade is the lane parity tile for a core clock of 1.25 GHz (800 ps), for chips
whose link controller moves a flit each way per 800 ps cycle, 160 Gb/s per direction.
It is a drop-in for the same tile site. Its outline, abstract pins, pin order, layers,
power straps and register map equal the ECO tile's, and ``make grade_1250-pins`` holds
every top pin to the released top's name, layer, shape and position. Its function per
cycle is the ECO tile's, so the link controller's parity, credit and timing rules above
stand as they are, counted in the faster cycles.

What changes for chip integration:

* ``clk`` runs at 800 ps. ``reg_clk`` stays at 4.0 ns, asynchronous, and the shift mode
  stays at 10 ns on both clocks.
* The port budgets stay in ps (ring 320 ps, fill and result 400 ps, activation
  360 ps, register port 2.0 ns). The chip's neighbours keep the same external delay
  at each port, and the tile's own side of each port path takes the 89 ps by which
  the period shrinks.
* The hand-off folder is ``build/handoff/grade_1250/``, with the grade's own netlists,
  parasitics, timing models and constraints. The models of one release do not serve
  the other, because every cell of the grade was placed and repaired again.
* The static drop of each level rises with the macro powers scaled by the clock ratio
  (4.45, 2.78 and 2.23 mW a macro). Each level's sign-off gives its drop against the
  same limits of 1.25% a partition and 1.75% at the top.

The grade is built in a tree of its own (``build/g1250``) by ``make grade_1250-layout``
and its hand-off by ``make grade_1250-handoff``, which copies the tree's folder to
``build/handoff/grade_1250/``. ``make handoff_sta`` and ``make tile_models`` cover the
grade's folder with the other two.

In the grade's folder the reference pins differ from sign-off's pin of each corner by
up to 2.35 ps (the ring engine at SS), and in R32 the port-limited slacks of the
hand-off differ from sign-off's by up to 1.98 ps (the ring engine's hold at SS). Every
other figure of the grade's hand-off agrees with sign-off within 1 ps plus that gap.

Hold arc of wfill_valid in the 1.25 GHz grade's model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One arc of the grade's tile models fails the model check in R32: the hold arc of a
falling ``wfill_valid`` against ``clk`` is 191.9 ps in ``gemv_tile_ss.lib`` and
185.5 ps in flat timing, and 4.7 and 3.8 ps above flat timing at TT and FF. Every
other arc of the grade's models agrees within 2 ps. The model asks the chip for more
hold at that pin than flat timing and sign-off's timer need, so it errs on the safe
side, but it does not meet the check's 2 ps.

The cause is a difference between two timers. The models are written by the layout
tool's timer, and flat timing and sign-off use OpenSTA. In the grade's netlist the
next-state logic of ``u_fill_path.word[0]`` has an AO32 cell (``_4349_``) whose inputs
A2 and A3 are on one net, driven from ``wfill_valid``. The layout tool's timer treats
inputs that switch together as faster and gives the cell's early falling delay as
16.9 ps at SS, where OpenSTA gives 27.7 ps. With the same netlist, parasitics and
constraints, that makes ``u_fill_path.word[0]`` the layout tool's worst hold end from
``wfill_valid`` at a slack of -191.86 ps (with the port at zero). OpenSTA's worst is
``u_fill_path.port_valid`` at -185.46 ps, and it gives ``word[0]`` -181.02 ps. This
was found by timing the grade's folder flat at SS with the model check's script in
both timers. In the released designs' folders the models agree with flat timing within
the check's 2 ps on every arc.

A model written by OpenSTA would not carry this difference, but it is no drop-in.
OpenSTA's model writer was run once on the grade's folder and on the frozen one, after
the release run. Its Liberty has no ``timing_model_type`` line, after which the
hand-off's step puts the supply pins, so that step stopped; and it gives each output
one clock-to-output group per clock edge, the late one, where the layout tool's model
also gives the early times (in the groups with an ``sdf_cond``) that a chip's hold
check at the tile's outputs needs. Release 1.1 keeps the layout tool's models and
this one arc's difference.


Release 1.2: the base with spares and the lane error bits
---------------------------------------------------------

This section describes the hand-off of release 1.2. From the mended chunk-bank free
rule on, the grade is built with the lane error bits from RTL,
``build/handoff/grade_1250/`` holds that design, with the same pins, pin order,
outline and views as below, and ``build/handoff/grade_1250_metal/`` is built only at
commit bdbceea
(section Spare cells and the metal change of the Prawn-GEMV specification).

In release 1.2 the 1.25 GHz grade carries spare cells at every level and serves as
the base for changes made with wires and vias alone. The first such change adds the
lane error bits to ``RING_PARITY``. The base and the change keep the grade's pins,
pin order, outline, abstract, power straps and register addresses, and their timing
views have the grade's ports. A chip floorplan and timing set-up made for the grade
therefore take either of them, and the link controller's rules above stand as they
are.

.. list-table:: Hand-off folders of release 1.2
   :header-rows: 1

   * - folder
     - design
     - built by
   * - ``build/handoff/grade_1250/``
     - the base (configurations ``mac_slice_1250``, ``ring_engine_1250``,
       ``gemv_tile_1250``)
     - ``make grade_1250-handoff``
   * - ``build/handoff/grade_1250_metal/``
     - the base with the lane error bits (``ring_engine_1250_metal``,
       ``gemv_tile_1250_metal``)
     - ``make grade_1250-metal-handoff``

The change's folder holds the same file names as the base's, and two more,
``ring_engine.masks.txt`` and ``gemv_tile.masks.txt``. Its tile GDS, its tile timing
models and every ring engine file come from the changed ring engine. The other files
are made from the base's layouts, because the change leaves the slices and the top's
layout as they are. The change's tile DEF is the base's file, so the tile's sign-off
has no frozen table, and the ring engine's sign-off holds the change to the base's
ring engine.

Views of the change
~~~~~~~~~~~~~~~~~~~

``ring_engine.lef`` of the change has the base's pins, pin shapes and outline, which
sign-off's frozen check holds. The change has its own timing models, written as the
base's are, from its ring engine's layout (``ring_engine_ss.lib`` and the other
corners) and from its netlists linked flat (``gemv_tile_ss.lib`` and the other
corners). Always use the models of one folder together. Note that in the change's
ring engine models ``rb_wdata[4:3]`` have setup and hold arcs, because the change reads
those bits, while the base leaves them unread.

.. list-table:: Timing of the base and the change
   :header-rows: 1

   * - figure
     - base
     - change
   * - ring engine sign-off, setup at SS and hold at FF
     - +51.9 ps and +12.1 ps
     - +51.9 ps and +13.0 ps
   * - flat timing of the tile, setup at SS and hold at FF
     - +47.4 ps and +13.0 ps with the flow's parasitics, +51.6 ps and +11.8 ps with the hand-off's
     - +47.4 ps and +13.0 ps, +51.6 ps and +11.8 ps
   * - largest difference of the tile models from flat timing
     - 0.9 ps, the late arc of ``ring_out_data[66]`` at SS
     - 0.9 ps, the same arc

No cell of the base has two inputs on one net. Such a cell caused the one arc of
release 1.1's grade models that failed the model check (see Hold arc of wfill_valid in
the 1.25 GHz grade's model), and the base's floorplan stage rewires every one.

Masks of the change
~~~~~~~~~~~~~~~~~~~

The change is drawn on M2 to M4 and on the vias V1 to V3. M1 differs only where a pin
connection is added or removed with its V1 via, whose lower enclosure lies inside the
cell pin's own M1 shape. The base layers and every layer from V4 up are the base's. The
mapping of the change onto spares refuses any touched net with wiring on V4 or above,
and the frozen table of ``ring_engine_1250_metal`` holds V4 to V9 and M5 to M9 to the
base.

``ring_engine.masks.txt`` and ``gemv_tile.masks.txt`` list every layer whose shapes
differ, with the XOR area and the number of shapes, for the ring engine and for the
merged tile. Use the tile's list to order masks.

In run M1 the tile's list reads:

.. code-block:: text

   mask list: base build/gemv_tile/8_final.gds, change build/gemv_tile_metal/8_final.gds
   mask list: 7 of 45 layers differ
   layer              number  XOR area (um2)   shapes
   M1 drawing           19/0          0.0000      184
   M2 drawing           20/0          2.6092      937
   V1 drawing           21/0          0.0596      184
   V2 drawing           25/0          0.1128      348
   M3 drawing           30/0          9.2965     1013
   V3 drawing           35/0          0.1197      277
   M4 drawing           40/0         11.5799      421
   mask list: masks with a drawn change: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing
   mask list: shapes differ with no change of area on: M1 drawing

Register bits
~~~~~~~~~~~~~

In the change, bits 4:1 of ``RING_PARITY`` (0x10F0) are ``lane_error[3:0]``. A flit
with a parity error in lane i sets bit 1 + i, and writing 1 to the bit clears it, by
the rules of bit 0. Bit 0 and ``RING_PARITY_ERRORS`` behave as in the grade. In the
base bits 4:1 read 0 and writes to them are ignored, so a driver that clears the
register by writing 0x1F serves both. The exact rules are in the Prawn-GEMV
interface, section Lane parity.

Spare cells
~~~~~~~~~~~

The base's spare cells are fixed cells in every partition and at the top, and none of
them is used. A tie cell in each group ties low every input of the combinational
spares and the data input of each spare flop, and the combinational spares' outputs
are open.

.. list-table:: Spare cells of the base, besides one tie cell in each group
   :header-rows: 1

   * - level
     - groups
     - cells
     - of them scan flops
   * - ``mac_slice`` (each of four)
     - 11
     - 154
     - 22 on ``clk``
   * - ``ring_engine``
     - 9
     - 130, with four ``BUFx4`` port buffers
     - 18 on ``clk``
   * - ``gemv_tile``
     - 6
     - 84
     - 10 on ``clk``, 2 on ``reg_clk`` in chain 23

Apart from the scan paths through the spare flops, no timed path starts or ends at a
spare cell, so the spares take no part in the tile's functional timing. The spare
flops are clocked from leaves that clock only scan flops and load ``scan_en``, and
they sit in the scan chains, which are longer than the grade's by the spare flops
that they hold. The change takes 41 of the ring
engine's spares, and its flops stay where they are in their chains, so the change's
chains have the base's lengths.

.. list-table:: Scan chains of the base (run B8), in flops
   :header-rows: 1

   * - level
     - chains
     - flops
   * - ``mac_slice`` (each of four)
     - 0 to 3
     - 665, 665, 665, 662
   * - ``ring_engine``
     - 0 to 3
     - 1,000, 1,000, 1,000, 999
   * - ``gemv_tile`` (the top's own)
     - 20 to 22 on ``clk``, 23 on ``reg_clk``
     - 288, 288, 287, 143

Compact derivative
------------------

The compact derivative is the lane error tile of release 1.2 for chips with a smaller
tile site, at the released clock of 1.125 GHz. Its function per cycle, register map,
ring protocol, port budgets and every pin's edge, order, layer and shape are those of
the released ECO tile with the lane error bits of ``RING_PARITY`` bits 4:1 (section
Register bits above), so the link controller's and the NoC router's rules stand as
they are.

What the new site means for the chip:

* The die is 373.14 x 187.92 um (70,121 um2), against 397.44 x 198.72 um released. The
  chip's tile site shrinks by 24.30 um west to east and 10.80 um south to north.
* ``clk`` stands at 186.588 um on the north edge, and every north pin keeps its released
  offset from ``clk``. A neighbour that abuts the north edge only shifts with the edge's
  centre, by 12.144 um. ``make compact-pins`` holds every pin to this rule against the
  released top's layout.
* The west pins keep their order and pitch, centred on the north band, which stands
  10.80 um lower than released. The pins run from 168.64 um down to 142.91 um.
* The tile's supply pins are its M9 straps, as released. The M9 columns over each
  partition move with the partition, and the partitions keep the released offsets from
  ``clk`` in the west-east direction only for the ring engine; the slices stand on the
  0.432 um grid from the die's west edge. The chip's M9 and bump plan must take the
  straps from the hand-off's LEF, not from the released tile's.
* The hand-off folder is ``build/handoff/compact/``, with the derivative's GDS, LEF,
  Liberty by corner, netlists, SPEF and SDC by mode, and two files of its own:
  ``gemv_tile.pins.csv`` gives every signal pin's edge, place in its edge's order,
  layer, centre and, on the north edge, offset from ``clk``, and
  ``partition_budgets.csv`` gives the partition budgets. The models of the released
  tile do not serve the derivative, because every cell was placed and repaired again.
* The partition budgets differ from the released ones (the Prawn-GEMV partition
  budgets, section Compact derivative), but the tile's own port budgets in ps do not.

The derivative is release 1.3 (commit 296c2c3, run R35): its three configurations end
SIGNOFF PASS with ``--release``, and its final DEF and GDS files equal their digests
in ``runs/release_1_3.sha256``.

``make compact-layout`` builds the derivative in ``build/compact``, and ``make
compact-handoff`` copies its hand-off folder to ``build/handoff/compact/``. ``make
handoff_sta`` and ``make tile_models`` cover the derivative's folder with the others.
