Prawn-GEMV own checks
=====================

The sign-off command covers most of the tile's targets. Four short checks of the
project's own cover the rest: a four-state reset simulation, the ring loop, the
layout figures that the specification limits, and a scan shift through every chain.
A fifth, the floorplan check, holds every placed partition to its floorplan and scan
targets in continuous integration. Each check prints its progress, ends with one
verdict line, and also fails when it cannot run (a missing tool, file or report line,
a line it cannot read, or a time limit). Each one also runs a self-test that plants a fault in a copy under
``build/own`` and must see the check fail on it.

.. table:: Checks, limits and latest figures

   ==============================  ===========================  =====================================
   check                           limit                        latest figure
   ==============================  ===========================  =====================================
   ``make fourstate``              no unknown control output    0 unknown in 2,121 ``clk`` samples
                                   after reset                  of 20 signals and 466 ``reg_clk``
                                                                samples of ``reg_ack``
   ``make ringloop``               at most 5 cycles             4 cycles, every one of 128 flits
   ``make figures LEVEL=...``      SLVT at most 25% of cells,   SLVT 1.06% flat, pins all on their
                                   every pin on its edge        edges, flat utilization 53.2%
   ``make scanshift LEVEL=...``    every chain shifts through   all 12 chains pass (4 in each level)
                                   exactly its length
   ``make flat_timing``            setup and hold met flat;     +63.1 ps setup, +13.2 ps hold;
                                   clock tree of each level     skew 19.9 to 25.8 ps a level, 34.1 ps
                                                                over the tile at SS
   ==============================  ===========================  =====================================

``make own_checks`` runs all of them on every level, and ``make signoff`` runs them on
the routed layouts. The figures above come from ``make signoff`` on a clean checkout of
commit f71b5dd (run R27), on the routed layout of every level. The four-state figure
comes from the same checkout with the two lane parity reads added to its testbench. The
simulator and its options are called from ``tools/simulate.sh`` alone.

Four-state reset
----------------

``tests/fourstate/run.py`` simulates the RTL of ``gemv_tile`` with both partitions
and the macro models in four states, with no initial value anywhere in the design.
Both clocks run at their periods (``clk`` 0.8889 ns, ``reg_clk`` 4.0 ns with its own
phase) from time 0. Every input but ``scan_en`` and ``test_mode`` starts unknown.
After 3 cycles the testbench asserts ``rst_n`` and ``reg_rst_n`` together and ties the
valids and handshakes low, while the data buses stay unknown. ``rst_n`` is released
16 cycles later and ``reg_rst_n`` two ``reg_clk`` cycles after it. The tile then idles
for 200 cycles, takes 12 register accesses to the top and the ring engine (``ID``,
``RING_RANK``, ``PASS_WORDS``, ``CTRL`` arming both streams, ``STATUS``,
``RING_TAG``, ``RING_STATUS``, ``RING_PARITY`` and ``RING_PARITY_ERRORS``, each read
checked), and idles 200 cycles more with both streams armed. Both lane parity
registers must read 0. A ring engine without the parity check returns 0 from
their addresses (0x10F0 and 0x10F4) as from every unused one, so the same accesses
serve the RTL with and without the ECO.

These signals are sampled at both edges of their clock:

.. table:: Judged control signals

   ================  ===============================================================
   domain            signals
   ================  ===============================================================
   ``clk``, top      ``wfill_ready``, ``act_ready``, ``ring_in_credit``,
                     ``ring_out_valid``, ``res_valid``
   ``clk``, slices   ``part_valid``, ``cmd_valid`` and ``wfill_valid`` of each of
                     ``u_slice0`` to ``u_slice3``
   ``clk``, ring     ``part_credit``, ``rb_ack`` and ``rb_req`` of ``u_ring``
   ``reg_clk``       ``reg_ack``
   ================  ===============================================================

Judging starts 4 cycles after each reset falls, in that reset's own clock. The
Prawn-GEMV interface (section Resets) gives the core 4 cycles to enter reset, and
the register side has the same synchronizer and port register. Judging therefore
covers the last 12 cycles of the reset and every sample from the release on, which
is 0 cycles after the release. A single unknown or floating sample fails the run.

The self-test removes the reset of the start-up counter of the initial ring credits
in ``ring_receive_buffer.sv``. ``ring_in_credit`` is then unknown from cycle 24, 5
cycles after the release, and the check fails on it.

It leaves out:

* Netlists. The RTL ``if`` takes its else branch on an unknown condition, so an
  unknown that passes only through a condition can stay hidden here.
* Traffic on the fill, activation and ring ports, and the data outputs.
* A reset of one domain alone, or in mid-traffic. The testbench covers these.

Ring loop
---------

``tests/ringloop/run.py`` simulates ``ring_engine`` alone as rank 0 with tag 0. It
writes 256 partial beats (local chunks 0 and 1), returns downstream credits as a
registered link controller would, and waits until chunk 0 has left whole. It then
sends the 128 upstream flits of hop 0 for local chunk 1, one for each ring-in
credit. Every flit that leaves is checked against the expected header and lane
sums. The loop of a flit is the number of ``clk`` edges from the edge that loads the
ring-in port register to the edge that loads the ring-out port register. The
Prawn-GEMV specification (section Add pipeline) designs it at 4 cycles and limits it
to 5. The check prints ``ring loop N cycles`` with the longest loop and fails above
5.

The self-test adds one and then two register stages behind the ring-out port in
copies of ``ring_sender.sv``. The first must measure exactly one cycle more (5) and
the second must fail (6). Both did.

It leaves out the path through the top's pins, contention (a sum with no credit is
written back and leaves later, which the limit does not count), and timing, which
sign-off checks.

Layout figures
--------------

``scripts/layout_figures.py`` reads a level's DEF, by default
``build/LEVEL/4_place.def``, with the kit's LEF files. You can pass the routed DEF
with ``FIGURES_DEF``. It fails on any DEF statement that it does not know, on a
``COMPONENTS`` or ``PINS`` entry that it cannot read or whose count differs from the
section's count, and on a master that no LEF gives.

.. table:: Layout figures at placement

   ===============  ==============  ===========  =================================
   level            SLVT share      utilization  pins on their edges
   ===============  ==============  ===========  =================================
   ``mac_slice``    279 of 14,344   65.3%        338 of 338 (north)
                    cells, 1.95%
   ``ring_engine``  38 of 10,648    62.6%        653 of 653 (431 north, 156 west,
                    cells, 0.36%                 66 east)
   ``gemv_tile``    34 of 4,458     76.6%        891 of 891 (756 north, 135 west)
                    cells, 0.76%
   flat             1,188 of        50.3%
                    72,482, 1.64%
   ===============  ==============  ===========  =================================

The SLVT share counts cells whose master ends in ``_SL`` over all standard cells,
leaving out fill, tap and decap cells. A level's utilization is the area of its
cells, taps and macros over its core, which is the bounding box of its rows and
macros, with the partitions counted as macros at the top. The flat figure adds
each partition's cells, taps and macros once for each instance (four
``mac_slice``, one ``ring_engine``) to the top's own over the top's core of
392.04 x 196.02 um. It is reported against the 52% that the outline was sized for,
and not judged. At the top every pin of the north and west tables of the
Prawn-GEMV pin order must lie within 0.5 um of that edge, and every signal pin must
be in one of them. In a partition every pin must lie on the edge that the level's
``pin_edges`` setting names.

The self-test fails copies with a signal pin moved to the centre of the die, with
half of the LVT cells renamed SLVT, with a component that has lost its placement,
and with an entry that is not a pin.

It leaves out the SLVT share by area, and the shape of a pin, because only its
placement point is judged.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.py`` holds a placed partition (``build/LEVEL/4_place.def``)
and its layout settings (``flow/LEVEL.tcl``, which it reads with Tcl) to the targets of
its configuration. ``make check_floorplan LEVEL=mac_slice`` runs it on a released
partition. In the grade's and the derivative's trees the same target applies that
family's targets, so ``make grade_1250-floorplan-check`` holds both of the grade's
partitions to those of ``mac_slice_1250`` and ``ring_engine_1250``, and ``make
compact-floorplan-check`` the derivative's to those of ``mac_slice_compact`` and
``ring_engine_compact``. ``make grade_1250-layout`` and ``make compact-layout`` run it
after each partition's placement, and continuous integration runs it on all six placed
partitions.

It fails on any DEF or settings line that it cannot read, and judges these items:

.. table:: Items of the floorplan check

   ==================  =================================================================
   item                passes when
   ==================  =================================================================
   outline             the die is within the tolerance of its target and equals
                       ``die_width`` and ``die_height``
   utilization         cells, taps and macros over the core (as in Layout figures) are
                       within the target
   macros              the count is right, and each macro is fixed inside the die,
                       overlaps none and stands in the row (on the core's south edge in
                       a slice)
   macro orientation   every pin edge faces a channel of the target width whose far side
                       is another pin edge, half of the macros are mirrored, and every
                       back edge meets another back edge, the core's edge, the
                       low-density area or a gap of the target's width
   keep-outs           the settings' halo equals the target, no cell or row lies inside a
                       halo, and the released ring engine keeps 150 to 260 um2 at low
                       density beside the macros, filled to at most its density plus 5%
   taps                every row piece has a tap, and no place in a row is more than
                       30 um from one
   pins                every signal pin is on the edge, layer and group order that
                       ``pin_edges`` and ``pin_layers`` give, and ``clk`` is within 15%
                       of its edge's length from the middle
   supply and layers   ``VDD`` and ``VSS`` pins are on M6, no supply wire is above M6,
                       full-width M6 straps are at most 20 um apart, and ``max_layer`` is
                       M6
   scan                every flop is a scan flop, four chains run from ``scan_in[i]`` to
                       ``scan_out[i]`` through buffers and inverters only, every scan
                       flop is on one chain, the longest chain is at most 10% longer than
                       the shortest, and ``scan_en`` drives every scan enable without
                       inversion
   ==================  =================================================================

.. table:: Targets that differ between the partitions

   ===========================  ====================  ===========  ==============  =============  ===================
   configuration                die                   utilization  channels        halo           between the halves
   ===========================  ====================  ===========  ==============  =============  ===================
   ``mac_slice``                93 x 133 um,          55 to 75%    11 to 15 um     1.0 x 0.54 um  back to back
                                within 3%
   ``mac_slice_1250``           93 x 133 um,          55 to 75%    11 to 15 um     1.0 x 0.54 um  back to back
                                within 3%
   ``mac_slice_compact``        86.94 x 122.31 um,    65 to 80%    9.3 to 10.3 um  1.0 x 0.54 um  back to back
                                within 1%
   ``ring_engine``              150 x 48 um,          50 to 75%    6 to 16 um      1.0 x 0.54 um  the low-density
                                within 5%                                                         area
   ``ring_engine_1250``         150 x 48 um,          50 to 75%    6 to 16 um      1.5 x 0.54 um  8.5 to 9.5 um of
                                within 5%                                                         logic
   ``ring_engine_compact``      150 x 48 um,          50 to 75%    6 to 16 um      1.5 x 0.54 um  8.5 to 9.5 um of
                                within 5%                                                         logic
   ===========================  ====================  ===========  ==============  =============  ===================

The derivative's slice holds about the released slice's cells in a core 12% smaller.
Release 1.2's 2,667 um2 of slice cells and the four SRAMs fill 78.6% of its core, and
run C7's final slice 77.8%, so its utilization is held to 65 to 80% (the Prawn-GEMV
specification, section Compact derivative).

.. table:: Floorplan check at placement, in a run of ``make ci`` with the RTL and flow
   of commit 4e22982

   ===========================  ===========  ============================  ===========================
   configuration                utilization  channels                      scan chains
   ===========================  ===========  ============================  ===========================
   ``mac_slice``                65.3%        12.84 um, 2 pairs             659, 659, 659, 658
   ``ring_engine``              62.9%        13.00 um, 4 pairs, 202 um2    995, 995, 995, 993
                                             at low density
   ``mac_slice_1250``           65.7%        12.84 um, 2 pairs             665, 665, 665, 662
   ``ring_engine_1250``         64.3%        13.00 um, 4 pairs             1,005, 1,005, 1,005, 1,002
   ``mac_slice_compact``        76.2%        9.81 um, 2 pairs              665, 665, 665, 662
   ``ring_engine_compact``      64.3%        13.00 um, 4 pairs             1,006, 1,006, 1,006, 1,005
   ===========================  ===========  ============================  ===========================

Every item of every partition passes. The self-test runs the check on bad copies of
the DEF and of the settings, and each must fail the item named:

.. table:: Faults of the self-test

   ===================  ==================================================================
   item                 fault
   ===================  ==================================================================
   macro orientation    the first macro flipped, or the macros east of the die's middle
                        moved 2 um east
   pins                 ``scan_in[0]`` moved to the die's centre
   taps                 the taps of one row removed
   scan chains          one scan input cut
   keep-outs            a scan flop moved into a macro, or the settings' halo 0.5 um wider
   utilization          the rows above the die's middle removed, which shrinks the core
   supply layers        one M6 strap moved to M7
   outline              the die twice as wide
   routing layers       ``max_layer`` M7 in the settings
   ===================  ==================================================================

All eleven faults fail on each of the six partitions. Applied to the derivative's
slice, the released slice's targets fail its outline, utilization and channels, and
the released ring engine's targets fail the derivative's ring engine on its halo, the
plain gap between its halves and its missing low-density area.

It leaves out the tops, which continuous integration does not place (the layout
figures and the pin checks hold their layouts), legal placement, which only a whole
sign-off run judges, and timing.

Scan shift
----------

``tests/scanshift/run.py`` simulates a placed netlist, or with
``SCANSHIFT_STAGE=8_final`` the routed one (as ``make signoff`` does), with renamed copies of the
kit's regular-Vt cell models, made at run time for each threshold in the netlist.
In shift mode (``scan_en`` and, at the top, ``test_mode`` at 1, resets inactive,
both clocks at 10 ns) it shifts random bits into every chain for the longest chain
plus 64 cycles. The chain lengths come from the ``chain N: M flops`` lines of the
placement log, whose total must equal the number of scan flops in the netlist. A
chain passes when nothing known leaves it for exactly its length in shifts and the
input stream then leaves it bit for bit. Each scan flop drives the next from its
``QN`` output, so the stream must come out inverted when the length is odd.

.. table:: Scan chains at placement

   ===============  ==============  ============================================
   level            chains          flops in each
   ===============  ==============  ============================================
   ``mac_slice``    0 to 3          659, 659, 659, 658
   ``ring_engine``  0 to 3          990 each
   ``gemv_tile``    20 to 23        285, 285, 283 (``clk``), 141 (``reg_clk``)
   ===============  ==============  ============================================

The top's placement keeps no netlist, so the target writes one from
``build/gemv_tile/4_place.odb`` with ``tests/scanshift/write_netlist.tcl``; the routed
top has ``build/gemv_tile/8_final.v``. The partitions are black boxes there, made from
the ports of their netlists, and their chains 0 to 19 are checked in their own runs.
On the routed netlists of run R23 and its partitions, with the hold buffers of the
routed layout on the chains, all 12 chains passed and each self-test caught its cut
chain.

The self-test ties the scan input of the first scan flop in a copy of the netlist to
0. Exactly one chain must then fail, and it did at every level.

It leaves out capture, the partitions' chains through the top's pins, and shift
timing, which sign-off checks. An inverter that repair puts on a chain fails the
polarity check even though the chain works, and you then have to confirm it by hand.

Flat timing
-----------

``make flat_timing`` times the tile as one design, with every partition copy as its
routed netlist and its own extracted parasitics, so that the paths through the
partition pins are timed as they are built. The top's sign-off times the partitions
by their timing views, and each partition's sign-off times it alone, so neither sees
these paths whole.

``scripts/flat_timing.tcl`` runs one session for one mode at one corner. It reads the
kit's Liberty of the corner (SS for the slow corner, FF for the fast one) for every
threshold that the netlists use, and the single typical view of each SRAM and
register file. It reads the routed netlists of ``mac_slice``, ``ring_engine`` and
``gemv_tile`` (``build/LEVEL/8_final.v``) and links the top with the partitions as
netlists, never as their timing views. The top's parasitics are read as they are, and
each partition's once for each copy with ``read_spef -path``: ``u_slice0`` to
``u_slice3`` take ``mac_slice``'s and ``u_ring`` takes ``ring_engine``'s. The session
then reads the top's constraints of the mode with the clock tree marked as built,
propagates the clocks, and reports slack. The top's constraints derate cells and nets
by 5% and the activation-buffer SRAMs by 10%. The session gives the partitions' SRAMs
and register files the same 10%, as their own constraints do.

``scripts/flat_timing.py`` runs the session for both modes (``func`` and ``shift``) at
both corners, each in a folder of its own under ``build/flat/run``, and prints the
summary table. The run fails on any of these:

* a negative setup or hold slack anywhere, in a mode at a corner
* a class of the tile's ports without a timed path, or with a negative slack (the
  classes are the ring, fill, activation, result, register and scan inputs and
  outputs, and the summary gives each one's worst setup and hold slack)
* a net with a load whose driver has no parasitics or only part of them
* a partition copy without parasitics, or other copies than the five above
* a register clock pin that no clock reaches
* a partition netlist or parasitics file that differs from its hand-off copy in
  ``build/views``, because the top was then built on other views
* a session that stops, prints an error or a parasitics message other than the
  counts that the annotation report judges, leaves its results unfinished, writes a
  line that the script cannot read, or runs past 15 minutes

Drivers whose net has no load are counted apart and not judged. In the run below they
were 1,235 open carry outputs of adders in the slices and four buffers of the top
whose outputs are open. Instances without connections (fillers
and taps) are left out of the netlists before they are read, because they have no
timing view.

Running it
~~~~~~~~~~

You run ``make flat_timing`` once every level is routed. It reads the top's
``build/gemv_tile/8_final.v`` and ``8_final.spef``. You can time other files, such as
the sign-off's own extraction, with ``--top-netlist`` and ``--top-spef``, and another
build of the ring engine with ``--ring`` and ``--ring-views`` (see Lane parity ECO
below). Each session keeps its log, the worst setup and hold paths (``setup.rpt``,
``hold.rpt``), the worst path through the pins of each partition copy
(``crossing_setup.rpt``, ``crossing_hold.rpt``), the unannotated drivers
(``annotation.txt``) and a ``results.txt`` that the script reads.
``build/flat/run/summary.txt`` keeps the table and names the input files by
checksum.

Before the top is routed, ``make flat_timing FLAT_DEV=1`` writes a netlist from
``build/gemv_tile/4_place.odb`` (or the database that ``FLAT_DEV_DB`` names) and times
it without top parasitics. It writes into ``build/flat/dev``, does not judge the nets
that reach the top, and always ends with ``FLAT TIMING NOT A PASS``.

Each session also gives the clock tree of every level: the arrival of ``clk`` at
each partition copy's clock pin, at every register of the top and of each copy
(earliest, mean and latest), and from them each level's own insertion delay (the mean
register arrival less the arrival at its clock pin) and its skew (latest less
earliest). A copy whose registers ``clk`` does not reach fails the run.

The self-test runs the functional mode at the slow corner three times more. The first
run leaves out the parasitics of ``u_slice2``, and must report that copy and its
unannotated nets. The second leaves the clock pin of ``u_slice0`` open in a copy of
the top's netlist, and must report that no register of that copy is clocked. The
third makes every buffer on the worst setup path through a partition's pins a hold
buffer (``HB4xp67``) in a copy of the netlist, and must see the setup WNS drop below
zero. All three failed as they must on the top of run R23: 19,009 unannotated nets in
``u_slice2``, no clocked register in ``u_slice0``, and 7 buffers on the ``u_ring`` path
took the setup WNS from 63.0 to -657.0 ps.

Latest figures
~~~~~~~~~~~~~~

The routed top of run R27 (``8_final.v`` with checksum 7a3b5b44ca08, built from
commit f71b5dd) and the routed partitions of the same build give these figures, in
ps. The crossing columns give the worst path through the pins of any partition copy.
Every net with a load was annotated, and the run passes.

.. table:: Flat timing of the top of run R27

   ======  ======  =========  =========  ========  ========  ==============  =============
   mode    corner  setup WNS  setup TNS  hold WNS  hold TNS  crossing setup  crossing hold
   ======  ======  =========  =========  ========  ========  ==============  =============
   func    slow    63.1       0.0        31.8      0.0       101.6           53.1
   func    fast    255.0      0.0        13.2      0.0       255.0           21.4
   shift   slow    609.8      0.0        31.8      0.0       9212.7          53.1
   shift   fast    739.1      0.0        13.2      0.0       9366.1          21.4
   ======  ======  =========  =========  ========  ========  ==============  =============

.. table:: Clock trees of ``clk`` on the top of run R27, functional mode, in ps from
   the ``clk`` port

   ======  ============  =========  =========  =========  ========  ======  ======  =====
   corner  level         registers  clock pin  insertion  earliest  mean    latest  skew
   ======  ============  =========  =========  =========  ========  ======  ======  =====
   SS      top           857        port       327.1      316.6     327.1   336.5   19.9
   SS      ``u_ring``    3,968      166.4      153.1      305.0     319.5   330.9   25.8
   SS      ``u_slice0``  2,639      137.1      180.5      308.6     317.5   329.3   20.7
   SS      ``u_slice1``  2,639      140.2      180.3      311.5     320.4   332.2   20.7
   SS      ``u_slice2``  2,639      143.4      182.5      317.0     325.9   337.7   20.7
   SS      ``u_slice3``  2,639      145.1      182.3      318.4     327.4   339.1   20.7
   SS      all           15,381                           305.0     322.2   339.1   34.1
   FF      top           857        port       196.6      193.2     196.6   200.2   7.0
   FF      ``u_ring``    3,968      99.9       92.9       184.5     192.8   200.1   15.6
   FF      ``u_slice0``  2,639      83.3       111.2      188.9     194.6   202.8   13.9
   FF      ``u_slice1``  2,639      82.2       110.2      186.8     192.4   200.7   13.9
   FF      ``u_slice2``  2,639      82.6       111.8      188.7     194.4   202.7   13.9
   FF      ``u_slice3``  2,639      84.7       111.8      190.7     196.4   204.6   13.9
   FF      all           15,381                           184.5     194.1   204.6   20.1
   ======  ============  =========  =========  =========  ========  ======  ======  =====

A slice's own insertion delay here (about 181 ps at SS) is some 10 ps longer than the
171 ps of its timing view, and the ring engine's about 7 ps longer. The record
"Closure of the frozen design" traces it to the partition's clock pin: the views are
written with an ideal clock edge at the port, while flat the pin sees 20 to 28 ps of
slew, and flat timing counts the top's wire from its last buffer to the pin inside
the partition. Both lie on the common part of every clock path in the partition, so
hold inside it reads the same flat as alone. The top drives each copy's clock pin
early, and its registers' mean arrival lies from 9.6 ps before the top's own to
0.3 ps after it at SS, and 0.2 to 4.2 ps before it at FF.

The first routed top, before the hold margin at the input ports rose to 10 ps, failed
here with -6.0 ps of hold at the fast corner on the path from the ``wfill_data[185]``
pin to its port register, where the top's own report read -0.1 ps. The top of run R22,
the first with the feed columns, failed by 3.6 ps on the path from ``act_data[37]``,
where its own report read +1.6 ps; the hold repair on the routed layout (stage
``7_eco``) closed that.

Limits
~~~~~~

The top's constraints count the port delays from the register nearest the mean clock
arrival. Flat, that mean is taken over all 15,381 ``clk`` registers, and in the top's
sign-off over the top's own 857 alone. The summary prints both means for every
session. In the first routed top the flat mean was 12.2 ps earlier at the slow corner and
4.9 ps earlier at the fast one, which costs the input ports that much hold and gives
them that much setup, and does the opposite for the output ports. Most of the gap
between -6.0 and -0.1 ps in that run came from this.

It leaves out:

* Coupling, because the couplings in the parasitics count as capacitance to ground.
* A corner of its own for the wires, because the kit has one set of extraction rules
  and both corners read the same parasitics.
* Slew, capacitance and fanout limits, clock skew and the port budgets, which
  sign-off checks at each level.
* Unconstrained endpoints, which are counted in ``results.txt`` but not judged.

The timer of the layout tool does the timing, not that of sign-off, so its figures
can differ from sign-off's by a few picoseconds.

Lane parity ECO
---------------

The ECO tile is the frozen top and the four frozen slices with the ring engine of the
lane parity ECO in ``u_ring``. ``make own_checks_eco`` runs the four checks above on
it and ``make flat_timing_eco`` times it flat, with the same limits and self-tests as
the frozen runs. Both targets read the ECO's files as they are and never rebuild them.
They write into ``build/own_eco`` and ``build/flat_eco/run``, so the frozen results
stay as they are.

.. table:: Inputs of the ECO runs

   ===========================  ==============================================
   check                        ECO input
   ===========================  ==============================================
   four-state reset, ring loop  the patched RTL in ``build/eco/src/rtl``, with
                                the testbenches of the checkout
   layout figures               ``build/ring_engine_eco/8_final.def``, and the
                                final DEF of each other level
   scan shift                   ``build/ring_engine_eco/8_final.v``, and the
                                final netlist of each other level
   flat timing of ``u_ring``    ``build/ring_engine_eco/8_final.v`` and
                                ``8_final.spef``, which must equal their
                                hand-off copies in ``build/views_eco``
   ===========================  ==============================================

Every level is checked on its final layout, because the ECO layout has no placed
stage. At the top, the figures count the ECO ring engine's cells in the flat
figures, and the scan shift takes the ring engine's black box from its ECO netlist.
The slices and the top are the frozen ones and must give the frozen figures.

Two checks change with the ECO:

* The four-state run takes ``--parity-registers``. Its self-test then also removes the
  reset of the parity error count in ``ring_registers.sv``, and the read of
  ``RING_PARITY_ERRORS`` must fail on it.
* The ECO adds the parity flops to one ring-engine chain, so the placement log no
  longer gives that chain's length. The ring engine's scan shift takes
  ``--trace-chains`` and traces every chain in the netlist instead, from
  ``scan_out`` back through buffers, inverters and scan flops to ``scan_in``. The
  traced chains must hold every scan flop of the netlist. Given ``--log`` as well, each
  chain that the log reports must have the traced length.

You can give both targets the frozen ring engine and the frozen RTL with
``ECO_CHECK_INPUTS=frozen``. They then read ``rtl``, ``build/ring_engine`` and
``build/views``, leave out the parity self-test, and compare the traced chains with
the placement log. On the routed layouts of run R26 they gave the figures of the
frozen runs.

.. table:: Own checks and flat timing of the ECO tile (E1), against the frozen tile of
   run R27, on the routed layouts

   ====================================  ========================  ========================
   figure                                frozen                    ECO
   ====================================  ========================  ========================
   four-state unknown samples            0 of 2,121 and 466        0 of 2,121 and 466
   parity registers read after reset     0 and 0                   0 and 0
   ring loop                             4 cycles                  4 cycles
   ``ring_engine`` SLVT share            42 of 16,379, 0.26%       42 of 16,695, 0.25%
   ``ring_engine`` utilization           69.8%                     70.3%
   flat SLVT share                       1,030 of 97,349, 1.06%    1,030 of 97,665, 1.05%
   flat utilization                      53.2%                     53.2%
   ``ring_engine`` chains 0 to 3         990 each                  990, 990, 1,011, 990
   setup WNS, ``func`` at SS             63.1 ps                   39.1 ps
   hold WNS at SS and FF                 31.8 ps, 13.2 ps          31.1 ps, 12.3 ps
   crossing hold at SS and FF            53.1 ps, 21.4 ps          54.2 ps, 20.9 ps
   ``u_ring`` skew at SS and FF          25.8 ps, 15.6 ps          29.8 ps, 16.2 ps
   ====================================  ========================  ========================

Every check passed on the ECO tile, and every self-test caught its fault. The slices'
and the top's figures and chains did not change. The worst setup path of the ECO tile
lies inside the ECO ring engine, which its own sign-off gives as +39.9 ps. The 21 new
flip-flops hang on a copy of a leaf buffer of the ring engine's tree, placed with them
in the room. A first version that put them on a leaf net that also drives clock gates
clocked them 84 ps early, which the ring engine's sign-off failed.

The top of the ECO tile is the frozen top's layout, so the ECO tile's sign-off has no
frozen table (the Prawn-GEMV specification, section Sign-off of the ECO).
``make eco_tile_frozen`` holds the ECO tile's DEF and the ECO ring engine's abstract to
the frozen files byte for byte. Its self-test compares a copy with one changed byte,
which must differ. ``make own_checks_eco`` runs it.

Parity rules at the ring engine's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's testbench reaches the parity registers only through the register port,
whose crossing into the core cannot be aimed at one cycle, so it accepts either
outcome of a write that meets a flit inside that window. ``make parity_check``
(``tests/parity/run.py``) tests the exact rules on the patched ring engine alone,
where the register bus and the ring-in link are the design's own ports. It drives
every lane and parity bit alone, several bad lanes in one flit, even flips and flits
with valid low, a bad flit sampled at edge t against a clearing write sampled at
t - 2 to t + 2 for both registers, reads at the edge after each update, the count
through 65,536 flits in error to its saturation and clear, and a core reset with
errors pending, including a flit on its last edge. ``make own_checks_eco`` runs it.

Its self-test runs it twice more on faulty copies of the patched register block:
once with the clear winning over an error in ``RING_PARITY``, where it must report the
meeting at t + 1, and once with the count wrapping instead of saturating. Both
failed as they must, and the run stops when the text that a fault replaces is no
longer in the source. On the frozen RTL the check fails, because there is no parity
checker to test.

The 1.25 GHz grade and the compact derivative add the lane error bits 4:1 to
``RING_PARITY`` (the Prawn-GEMV interface, section Lane parity). Given
``--lane-bits``, ``run.py`` passes ``+lane_bits`` to the testbench, whose model then
keeps ``lane_error[3:0]`` by the rules of bit 0, and every read of ``RING_PARITY`` is
judged on bits 4:0 with bits 31:5 at 0. Before the released cases the testbench sets
each lane alone by a data bit and by its parity bit and clears it alone, sets eight
combinations of lanes in one flit, clears one lane and then all four from 0x1F, and
writes 0x1, 0, 0xFFFFFFE0, both byte addresses of ``RING_PARITY_ERRORS`` and the
unused 0x10F8, none of which may change a lane bit. It reads one and two edges after
an error in each lane, and sweeps a clear of each lane against a flit in error in
that lane at t - 2 to t + 2, once writing the lane's bit alone and once 0x1F.
Without the option the testbench and its log are as before.
``make grade_1250-metal-own`` runs the check with ``--lane-bits --self-test`` on the
change's sources (``build/g1250/build/metal/src``) and writes into
``build/g1250/build/own_metal/parity``. The tree's ``parity_check`` stays out of that
target, because it runs without the option.

With ``--lane-bits`` the self-test plants six more faults in the change's
``ring_registers.sv``, after the two above. Each must fail the run on an error line
that contains the text given.

.. list-table:: Planted faults in the lane error bits
   :header-rows: 1

   * - fault
     - text of the error line
   * - a lane clear that beats an error in the same cycle
     - ``meeting an error in lane 0 at offset 1``
   * - lane bits that a core reset leaves set
     - ``in the first cycle after a core reset``
   * - lane bits read one lane up
     - ``after an error in lane 0 alone``
   * - lane bits that take effect one edge after bit 0
     - ``read 2 edges after an error in lane 0``
   * - lane bits that a write of 1 to bit 0 clears
     - ``after a write of 00000001 to RING_PARITY``
   * - lane bits that a write to ``RING_PARITY_ERRORS`` clears
     - ``after a write of ffffffff to RING_PARITY_ERRORS``

The ring engine has no register reset (its only reset is the core's ``rst_n``), so
the rule that a register reset leaves the lane bits cannot be tested or planted here.
The change's tile testbench checks it (the Prawn-GEMV verification, section Lane
error bits of the metal change).

``make grade_1250-own`` and ``make compact-own`` run the check with ``--lane-bits
--self-test``. The table gives the runs on release 1.2's designs, whose grade's base
had no lane bits and whose change carried them.

.. list-table:: Runs of the parity check on release 1.2's designs (``THREADS=2``)
   :header-rows: 1

   * - RTL
     - options
     - result
   * - released ECO (``build/eco/src``)
     - ``--self-test``
     - passed, with 66,209 flits taken, 66,165 of them in error, 167 accesses and 232
       reads judged. Both faults caught (2 and 12 errors).
   * - grade's base (``build/g1250``)
     - ``--self-test``
     - passed with the same figures. Both faults caught (2 and 12 errors).
   * - the change (``build/g1250/build/metal/src``)
     - ``--lane-bits --self-test``
     - passed, with 66,325 flits taken, 66,280 of them in error, 347 accesses and 422
       reads judged. All eight faults caught, the first two with 10 and 12
       errors and the six of the table with 16, 18, 242, 24, 118 and 18.
   * - grade's base (``build/g1250``)
     - ``--lane-bits``
     - failed with 242 errors, the first ``RING_PARITY read at edge 73 returns
       00000001, expected 00000003``

Given ``--lane-bits --self-test`` on the base, the check stops with ``FAIL: the code
for a lane bit whose clear beats an error in the same cycle is no longer in
ring_registers.sv``, as every fault whose text is missing must.

1.25 GHz grade
--------------

The grade's checks run in its own tree (``build/g1250``), on its patched RTL and its
routed layouts, with the limits and self-tests of the released checks. Each target
reads the tree as it is and never rebuilds a layout.

.. table:: Own checks of the 1.25 GHz grade

   ===========================  ===========================================================
   target                       what it runs
   ===========================  ===========================================================
   ``grade_1250-own``           four-state reset with ``--parity-registers``, the ring
                                loop, the parity rules at the ring engine's ports, the
                                layout figures, scan shift and spare flop clock arrivals
                                of every level on its final layout, and the tied inputs of
                                every final netlist (see Spare cells and the metal change)
   ``grade_1250-flat``          flat timing of the grade's tile, both modes at SS and FF,
                                with the tile's ports by class
   ``grade_1250-flat-handoff``  the same on the grade's hand-off folder, whose parasitics
                                are extracted as sign-off extracts them
   ``grade_1250-budgets``       every partition pin's flat external delay against the
                                budgets of ``mac_slice_1250`` and ``ring_engine_1250``
   ``grade_1250-equiv``         equivalence of each partition's placed netlist with the
                                grade's RTL
   ``grade_1250-pins``          the grade's top pins against the released top's
   ``grade_1250-hold``          hold buffers by path class, and the longest chains
   ``grade_1250-headroom``      setup by path class at 800, 780 and 760 ps, and the
                                threshold flavours
   ===========================  ===========================================================

Port budgets
~~~~~~~~~~~~

``make port_budgets`` (``scripts/port_budgets.py``) times the tile flat as the flat
timing check does, at SS and at FF, and once more at SS with another period. For every
partition pin it takes the external delay that the partition sees, counted from that
copy's mean register clock arrival, and compares it with the first ``[[timing.port]]``
entry of the partition's sign-off configuration that names the port. It fails on any
of these:

* a maximum budget below the flat external delay
* a raised minimum above the earliest FF arrival, or any minimum above 0 on a port
  fed from a tile pin
* a configuration and constraints that disagree on a port, or a port without a budget
* an output whose flat delay changes with the period by more than 0.5 ps
* a port without a timed path that no ``[[allow]]`` entry lists
* a session that fails, or a missing file

It also gives the top's share of the ring engine's ring and result ports, the delay
between the tile pin and the partition pin. Its self-test lowers one maximum below its
flat delay, raises ``scan_en``'s minimum to 5 ps and a register input's minimum above
its earliest arrival, and points the ring engine at an empty folder, and each must
fail. The run takes about 25 s.

Top pins
~~~~~~~~

``scripts/check_top_pins.py`` reads the ``PINS`` sections and the die areas of two
DEFs and fails on a missing or new pin, or on any difference in a pin's direction,
use, layer, shape or position. ``make grade_1250-pins`` holds the grade's top to the
released top of the same run (``build/gemv_tile/8_final.def``), whose DEF equals
release 1.0.1's. Its self-test moves one signal pin by 0.192 um in a copy and must see
it fail.

Latest figures
~~~~~~~~~~~~~~

.. table:: Own checks of the grade on run G10

   ====================================  ===============================================
   figure                                grade
   ====================================  ===============================================
   four-state run                        passed, with the parity registers
   ring loop                             4 cycles for every flit of a chunk
   parity rules at the ring engine       passed, self-test caught
   scan shift                            every chain of every level passed
   flat setup at SS                      +48.1 ps (func), +432.8 ps (shift)
   flat hold at FF                       +13.1 ps (func and shift)
   flat, hand-off folder                 setup +43.6 ps at SS, hold +10.3 ps at FF
   partition budgets                     every pin covered, least margin 13.9 ps
                                         (the ring engine's ``scan_in``)
   top pins                              893 equal to the released top's
   equivalence                           both partitions proved
   SLVT share                            4.6%, 5.5% and 11.8% of the levels' cells,
                                         5.5% flat
   ====================================  ===============================================

Layout digests
--------------

``scripts/layout_digests.py`` holds a build folder to the SHA-256 digests of a
release's final layouts. The release run writes the record with
``make digests_record DIGESTS=runs/NAME.sha256``, in ``sha256sum`` format, for the
final DEF and GDS of every folder in ``DIGESTS_FOLDERS`` (``flow/digests.mk``). A record
that exists is not overwritten. ``make digests_check DIGESTS=runs/NAME.sha256``
recomputes every file that the record lists and fails on a different digest, a
missing file or a line it cannot read, and names each one. ``DIGESTS_BUILD`` points
the check at another build folder, and ``DIGESTS_ONLY`` keeps only the paths that
begin with a given prefix (``build/g1250/``, for example). Without ``DIGESTS``, the
check compares all 22 files with release 1.6's record, ``runs/release_1_6.sha256``,
written from the development build whose layouts run S8 signed off, and ``make
signoff`` compares the build with it. ``digests_record`` without ``DIGESTS`` fails
rather than write over the default record. The records of releases 1.1 to 1.4 match
the builds of their own commits, and release 1.5's record that of the development
build of commit 4d0d804. At the head every ring engine, the ECO and every top differ
from release 1.5's, because the macro pairs change the ring engine's netlist, and the
six slice files equal release 1.4's.

Its self-test copies the smallest checked file and its line of the record to a
temporary folder, where the copy must pass. It then flips one byte of the copy, adds
a line for a missing file and cuts a line short, and each of these must fail. On run
R32's build of f25a021 all 16 files equal release 1.1's record, in about 5 s. Release
1.2's record was written from run R34's build of 9376fdd. The development build from
which run S3 signed off the base and the change, made separately, equals all 20 of
its lines.

Spare cells and the metal change
--------------------------------

The grade carries spare cells for metal-only changes (the Prawn-GEMV specification,
section Spare cells and the metal change). Two checks of the spares run in ``make
grade_1250-own``: the clock arrivals of the spare flops and the count of cells with
tied inputs. At commit bdbceea, where the metal-only change of release 1.2 is still in
the build, ``make grade_1250-metal`` builds the change and stops at the first of its
checks that fails: the mapping of the patch onto spares, the cell and
DEF checks of the metal stage, and the cone proofs. The mask list and the spares
picture are written with it.

.. table:: Checks of the base and the change

   ==============================  ==================================  ==========================
   check                           script                              run by
   ==============================  ==================================  ==========================
   spare flop clock arrivals       ``flow/spare_clocks.tcl``           ``grade_1250-own``
   tied inputs                     ``scripts/tied_inputs.py``          ``grade_1250-own``,
                                                                       ``grade_1250-metal-own``
   parity rules, lane bits         ``tests/parity/run.py``             ``grade_1250-metal-own``
                                   ``--lane-bits``
   patch mapping and its layers    ``scripts/metal_patch.py``          ``grade_1250-metal``
   cells, rules and DEF of the     ``flow/ring_engine_metal.tcl``,     ``grade_1250-metal``
   metal stage                     ``scripts/metal_def_compare.py``
   cone proofs                     ``scripts/metal_cones.py``          ``grade_1250-metal``
   mask list (a report)            ``scripts/mask_list.py``            ``grade_1250-metal``
   spares picture                  ``scripts/spares_picture.py``       ``grade_1250-layout``,
                                                                       ``grade_1250-metal``
   ==============================  ==================================  ==========================

Spare flop clock arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare_clocks LEVEL=...`` runs ``flow/spare_clocks.tcl`` in the grade's tree
on the level's routed database and parasitics, with the SS and FF libraries and the
level's functional constraints, clocks propagated. For each clock and corner it
compares the clock arrival of every spare flop with the mean arrival at that clock's
registers, which is the mean that the port budgets count from. A spare flop fails when
it lies further from the mean than sign-off's window for registers on port paths,
5% of the period or 30 ps, whichever is wider (40 ps on ``clk`` and 200 ps on
``reg_clk``). The run also fails when a clock has no register arrivals or no spare
flop is found. ``build/LEVEL/spare_clocks.rpt`` lists every spare flop at both corners
with its arrival, the mean, its offset and the window.

The check exists because a spare flop taken into a change as a port register must
already sit inside the window. A change by wires alone cannot add a clock buffer or
move the flop to another leaf.

The target runs its self-test first, with ``SPARE_WINDOW_PS=0.01``, and stops unless
that run fails. On the routed ring engine of a trial build of the base, the self-test
gave ``spare clocks ring_engine: FAILED, 36 of 36 arrivals outside the window``.
The run with the real window then gave ``spare clocks ring_engine: 36 arrivals, all
within the port-register window``, the furthest 5.1 ps from the mean at SS and 3.7 ps
at FF.

Tied inputs
~~~~~~~~~~~

``scripts/tied_inputs.py`` reads Verilog netlists with the kit's SS Liberty files of
every threshold and lists each cell that has two or more input pins on one net,
following ``assign`` aliases. Groups on a constant net (a tie cell's output or a
literal) are counted apart from groups on a signal net, so the spare cells, whose
inputs all sit on their group's tie-low net, never count as faults. Each group is
called redundant when one of its pins can be held at a constant without changing the
cell's function, as A3 of an AO32 whose A2 and A3 are tied, and shared otherwise.
With ``--fail`` the script exits with an error when any netlist has a cell with tied
inputs on a signal net. It also fails on a netlist that it cannot read, on a kit
master that the Liberty files lack, and on a netlist without a single library cell.

The layout tool's timer treats tied inputs as switching together, which caused the
``wfill_valid`` difference of release 1.1's tile model (the Prawn-GEMV integration
notes, section Hold arc of wfill_valid in the 1.25 GHz grade's model). The grade's floorplan stage therefore rewires every such cell
(``flow/tied_inputs.tcl`` with ``--edits``), and the check shows that no final netlist
has one left. ``make grade_1250-own`` runs it on the three final netlists of the base,
and ``make grade_1250-metal-own`` on the changed ring engine's.

``--self-test`` builds two small netlists, one with an AO32 on five separate nets
and one with A1 and A2 on a single net, each beside a spare AO32 on a tie net. The
first must give no cell and the second exactly one. It then checks that the tied
AO32 is rewired to an AO22, that A2 with A3 is redundant and A1 with B1 shared, that
an AOI221 with A1 and B1 tied splits into two cells with the same function on all 16
inputs, and that the new net is not named like a cell. All six lines read
``self-test passed``, in 24 s. Given ``--fail`` and the 1.125 GHz top of release 1.1
(``build/gemv_tile/8_final.v``), which was never rewired, it reports 252 cells (183
of them AO32) and ends with ``TIED INPUTS CHECK FAILED``.

Patch mapping
~~~~~~~~~~~~~

``scripts/metal_patch.py`` maps the change's gate-level patch
(``metal/lane_errors_eco.v``) onto the base's spares and writes the layout tool's
edits. It reads the base's routed netlist and DEF, and the patch with its tables of
ports, registers and places. A spare is free when its data inputs are all on a tie-low
net. A spare flop must also be clocked from a port through buffers and pairs of
inverters alone, so flops behind a clock gate are left out. Each port of the patch is
resolved to a base net, given as a pin, as a port, or as a function of a few base
registers that the script proves on every combination of their values. The cells are
then assigned to the nearest free spares of their masters, first greedily and then by
swaps that shorten the wire. The edit file lists the spares taken, the register that
each spare flop holds and the registers whose cones the change alters, for the checks
that follow.

The mapping fails on any of these:

* a patch cell whose master is no spare master, a patch flop that names ``CLK``,
  ``SE`` or ``SI``, or an input left open
* fewer free spares of a master than the patch needs, or a spare that the DEF does not
  place
* a port row that names a missing cell, or a function that no base net meets on every
  combination
* a base with fewer than twice as many spares as the patch has cells
* a base net that the change touches while it has wiring above M4, unless
  ``--allow-upper`` names it, and an allowance for a net that has no such wiring

The layer check is the reason the change stays below V4. Each touched net is routed
again, which would remove its wires and vias from V4 up, on masks that the change
must leave as they are. The script prints the layers of every touched net's wiring.

``--self-test`` needs the base's files, and ``flow/metal.mk`` passes it on every mapping.
Five bad inputs must each stop the script: a base with a single free spare of the
master that the patch uses most, a port row naming a missing cell, a base net held to
its function with one register inverted, a touched net with wiring above M4, and an
allowance for a net without it. A touched net above M4 that is allowed must pass. On
the trial build of the base all five stopped the script and it printed
``metal patch: self-test: passed``, in 12 s.

Metal stage
~~~~~~~~~~~

``flow/ring_engine_metal.tcl`` applies the edits to the base's routed database. It
records the master, place, orientation and status of every cell beforehand, and after
the edits and again after routing it fails on any cell that was added, removed,
moved, flipped or given another master (``metal cells``). It also fails when the edits
remove a base net or change no connection, and when a changed net has base wiring on
V4 or above. The changed nets are routed on M2 to M4, and the stage fails on a changed
net with two or more pins that has no wire afterwards. The rule check of the whole
layout must then find no violation, and a failing layout is kept as
``8_metal_failed.odb``. The paths through the changed nets, the slack of the spare
flops that the change takes, and the counts of slew, capacitance and fanout
violations before and after the change are reported and not judged, because sign-off
judges them.

``scripts/metal_def_compare.py`` then compares the change's DEF with the base's. The
header, die area, rows, tracks and every section except ``NETS`` must be equal, pins
being compared without their net names, and no via definition of the base may be lost.
No net may be removed, every net that differs must be in the stage's list of changed
nets (``8_metal_nets.txt``), and no wire or via on a held layer (V4 and above) may
change in any net. It prints each layer with the number of nets whose wiring changed
on it, and fails with ``metal def: FAIL`` and the reason otherwise.

The stage runs the comparison without its self-test, so you run the self-test on the
base's DEF whenever the script changes::

   python3 scripts/metal_def_compare.py --self-test --base build/g1250/build/ring_engine/8_final.def \
     --lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef --held-layers V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9

The base against itself must pass, and a copy with a cell moved by one site, an
unlisted net with a wire moved, a listed net with a new wire on the first held layer,
and a removed net must each fail. On the trial build's ring engine it printed
``self-test: 5 passed, 0 failed`` in 28 s.

Cone proofs
~~~~~~~~~~~

``scripts/metal_cones.py`` runs after the stage, on the netlists of the base, the
change, and the change's RTL synthesized with the base's settings
(``build/metal/synth/ring_engine/netlist.v``). It gives two proofs:

(a) The change equals its synthesized netlist. Each spare flop that holds a register
    takes the register's name, with an inverter on each side where it holds the
    complement. A copy of a base register is replaced by a buffer or inverter from the
    register's output, once its D is proved equal to the register's.
    Every endpoint is then proved equal. The proof fails on an endpoint that differs,
    that the solver leaves open or that one netlist lacks (scan outputs aside), and on
    other ports.
(b) Only the expected cones differ from the base. Both netlists must hold the same
    cells with the same names and masters. Every input of a register, clock gate or
    macro, scan pins included, and every output port is compared, and the ones that
    differ must belong to exactly the expected registers (``lane_flags[3:0]``,
    ``rdata_q[4:1]`` and ``wdata_q[4:3]`` of ``u_registers``) and the three copies
    (of ``u_registers.wdata_q[1]`` and ``wdata_q[2]``, and of
    ``u_parity.lane_error_q[0]``). An extra cone, an
    expected one that did not change, or a copy left on its tie net fails it.

The expected registers are set in ``flow/metal.mk`` rather than taken from the edit
file, so that a patch that reaches too far fails.

``--self-test`` plants three faults, and each must fail its proof. It swaps the D of two
spare flops that hold registers in the same polarity, which (a) must refuse. It
puts a copy's D on another register's D net, which (a) must refuse. It swaps the D of
two base registers outside the expected set, which (b) must refuse. It needs the
change's layout, so ``flow/metal.mk`` runs it with every proof.

In run M1 the proofs gave:

.. code-block:: text

   metal cones: self-test: planting three faults
   metal cones: self-test: D of spare_registers1_flop0 and spare_registers2_flop1 swapped (u_registers.lane_flags[0] and u_registers.lane_flags[1]) fails agains...
   metal cones: self-test: D of spare_parity0_flop1 (copy of u_parity.lane_error_q[0]) on the D net of gen_read[0].gen_half[0].data_q[0]$_DFF_P_ fails against s...
   metal cones: self-test: D of gen_read[0].gen_half[0].data_q[0]$_DFF_P_ and gen_read[0].gen_half[0].data_q[10]$_DFF_P_ swapped fails against the base: cones c...
   metal cones: self-test: passed
   metal cones: (a) 3 copies proved equal to their registers by their D nets
   metal cones: (a) 9513 endpoints of build/ring_engine_metal/8_final.v proved equal to build/metal/synth/ring_engine/netlist.v; 9 unused spare flops left out
   metal cones: (b) 13445 cells in both netlists with the same names and masters; 17568 endpoints compared, scan pins included
   metal cones: (b) the changed cones are exactly the 10 expected registers, besides 3 copies of base registers

Mask list
~~~~~~~~~

``scripts/mask_list.py`` compares the GDS of the base and the change, for the ring
engine and for the merged tile. It walks both hierarchies, skips every pair of cells
with equal contents, counts the shapes that differ on each layer and measures the
XOR area of that layer around them. Layers are named from the kit's KLayout layer
properties. The list gives every layer that differs with its XOR area and shape
count, then the masks with a drawn change, and apart from them the layers whose
shapes differ with no change of area, such as a V1 via's enclosure on M1 inside a
cell's pin.

The mask list is a report, not a check. It fails only on a file, top cell or layer
map that it cannot read, or on different database units, and never on a difference.
The layers that must not change are held by the ``[frozen]`` table of
``ring_engine_1250_metal`` and the GDS by sign-off's decks, and a second comparison of
the project's own would only repeat them (DR-23 in the Prawn-GEMV design review).
The hand-off carries the two lists as ``ring_engine.masks.txt`` and
``gemv_tile.masks.txt`` for ordering masks.

``--self-test`` draws a base of one cell placed twice under an M2 wire, and a change
that adds an M2 wire, an M2 shape inside the old wire and a via cell. It must find
0.1 um² of M2 XOR from 3 shapes, 0.0004 um² of V1 from 1 shape, no M1 area from 1
shape, no row for the base against itself, and a failure on a missing GDS and on a
layer map without layers. It printed ``self-test: 6 passed, 0 failed`` in under a
second. The make rule does not run it.

Spares picture
~~~~~~~~~~~~~~

``scripts/spares_picture.py`` draws a level's final DEF with its spare groups and
marks the used spares in red. It finds each group by its tie cell and counts a spare as
used when an input has left the group's tie-low net (a flop's ``CLK``, ``SE`` and
``SI`` aside), or when a combinational spare's output drives a net. Given the edit
file, as for the changed ring engine, it also fails when the file names a spare that
the DEF lacks or names none, and when the spares that it names differ from the spares
used in the DEF in either direction. It fails as well on a DEF without spares or
without ``END DESIGN``, and on a master that no LEF gives.

With ``-rd self_test=1``, which the change's make rule passes, it first compares
two planted edit lists with the DEF: the edit file's names less one used spare, and
with one unused spare added. Each must disagree, or the script fails. On the change's
ring engine of the development build it printed, ahead of the picture:

.. code-block:: text

   spares picture: self-test: the edits with spare_parity0_flop1 left out disagree with the DEF, as they must
   spares picture: self-test: the edits with spare_parity0_ao22 added disagree with the DEF, as they must

and drew the same picture as without the self-test. Given a list of the edit file's
spares with ``spare_parity0_flop1`` and ``spare_spread0_nand2_1`` left out, it failed
with ``the edits and the DEF disagree on 2 spare cells``. Before the self-test, by hand
on the trial build's ring engine, it drew ``130 spare cells in 9 groups, 0 used``, and
with a list that named ``spare_rb0_portbuf0`` it failed with ``the edits and the DEF
disagree on 1 spare cell``. The base's pictures are drawn without an edit file, so
only the change's picture runs the self-test.

Compact derivative
------------------

``make compact-own`` runs the four-state check with the parity registers, the ring
loop, the same-cycle parity check with ``--lane-bits`` (the derivative's RTL has the
lane error bits), the layout figures, scan shift and spare clocks of every level, and
the tied-input check, on the derivative's tree. ``make compact-flat``,
``compact-flat-handoff``, ``compact-budgets``, ``compact-equiv`` and ``compact-hold``
are the flat timing with both extractions, the port budgets, the equivalence of both
partitions and the hold-buffer report on its layouts. Two checks are its own.

Pin offsets
~~~~~~~~~~~

``scripts/check_pin_offsets.py`` reads the ``PINS`` sections of the released top and
of the derivative's top and fails on a missing or new signal pin, a pin on another
die edge or with another layer, shape or orientation, a north pin whose offset from
``clk`` differs by any amount, or an edge whose pins stand in another order. A pin
statement that it cannot read, or a pin that touches no edge or two, stops it.
``make compact-pins`` runs it against ``build/gemv_tile/8_final.def``. Its self-test
shifts one north pin of a copy by one M5 track (0.048 um) and must see it fail.

Slice density
~~~~~~~~~~~~~

``scripts/density_map.py`` bins the standard-cell area of a placed DEF on a 2.16 um
grid, taps and fillers left out, and with ``--slice-regions`` finds the slice's MAC
area above the SRAMs and the two SRAM pin channels from the macros' places and
orientations. With ``--budget 0.70`` it fails when a region's cells exceed 70% of its
free row area, and a DEF or LEF it cannot read stops it. Its self-test moves cells
from the MAC area into one channel in a copy until the channel exceeds the budget,
and must see it fail. ``make compact-layout`` runs it on every placement of the slice
and draws the map; ``flow/partition_congestion.tcl`` draws the global route's usage
against free tracks beside it, which is a report with no limit.

.. table:: Own checks of the compact derivative on run C7

   ====================================  ===============================================
   figure                                compact derivative
   ====================================  ===============================================
   four-state run                        passed, with the parity registers
   ring loop                             4 cycles for every flit of a chunk
   parity rules at the ring engine       passed with the lane error bits, self-test
                                         caught all planted faults
   scan shift                            every chain of every level passed
   spare clocks                          every spare flop within the port-register
                                         window at every level
   tied inputs                           no cell on a signal net with tied inputs
   flat timing, flow's parasitics        setup +65.4 ps at SS, hold +13.1 ps at FF
   flat timing, hand-off folder          setup +71.0 ps at SS, hold +11.6 ps at FF
   partition budgets                     every pin covered, least margin 40.3 ps
                                         (the slices' ``scan_out``)
   pin offsets                           891 signal pins on their released edges and
                                         orders, all 756 north pins at their released
                                         offsets from ``clk``
   slice density at placement            MAC area 50.4%, channels 58.2% and 60.4%
   equivalence                           both partitions proved
   SLVT share                            1.0%, 0.5% and 20.5% of the levels' cells,
                                         2.9% flat
   ====================================  ===============================================
