Closure of the frozen design (R27)
==================================

The frozen design was closed against the updated limits of the specification: an
outline goal of 78,900 to 80,100 um2 for the die, cell ceilings of twice each level's
first synthesis, and the static drop split as 1.25% in each partition and 1.75% at the
top. No RTL changed. The layouts changed only in their hold repair, which was set from
the difference between flat timing and each level alone, so that flat timing keeps
10 ps of hold slack at FF.

Hold margins
------------

Flat timing of R26 read +5.4 ps at FF, on a scan path inside ``u_ring``. A comparison of
each partition's 20 worst hold endpoints flat and alone, on the same parasitics, gave
these differences (flat less alone):

.. list-table::
   :header-rows: 1

   * - paths
     - flat less alone at FF
     - repair margin set
   * - inside a slice
     - 0.0 ps
     - 10 ps (was 5)
   * - into a slice
     - +9.5 ps or better
     - covered by the slice's 10 ps
   * - inside ``u_ring``
     - 0.0 ps
     - 13 ps (was 5)
   * - into ``u_ring`` from the ring-in ports
     - -2.9 ps worst, +1.1 ps mean
     - covered by the ring engine's 13 ps
   * - the top's port paths
     - -5.4 to -6.5 ps
     - 17 ps on the routed layout (was 10)

Inside a partition the clock path above the split of launch and capture is common, so
slew, derate and arrival differences cancel, and only parasitics remain. The ring-in
paths read worse flat because about 100 ps more of the clock path is unshared under
the 5% derate. The top's port paths read worse because flat timing takes the port
budgets' reference from the mean clock arrival of all 15,381 registers (189.9 ps at
FF) and the top alone from its own 857 (195.1 ps).

The first attempt, at commit b107ffb, raised only the margins. The ring engine's
repair then stopped at its default cap of about a fifth of the cells (RSZ-0508, 2,572
buffers) with 4.5 ps at FF, exactly as it had at the old margin, and the detailed
route of the different buffer set ended with 58 violations (cut spacing on V4 and V5
and end-of-line spacing on M4 and M5, most near x = 117 um):

.. code-block:: text

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2572 buffers
   [WARNING DRT-9910] 58 violations are left after 7 rounds; this layout does not close.

Two ring engine trials from the same placement then decided the fix. A margin of 8 ps
under the old cap routed clean but held only +3.2 ps at FF after routing. A margin of
13 ps with the cap raised to 40% of the cells inserted 3,962 buffers, routed clean and
held +10.7 ps at FF. Commit f71b5dd took the second for both partitions. The slice's
repair stays below its cap.

Results
-------

``make signoff`` ran on a clean clone of f71b5dd. Every level was rebuilt, every own
check passed, and every level's whole sign-off passed except its ``record`` check,
because cell area and wire length moved by more than 2%. The three levels were then
run whole again with ``--record`` on the same build, and each ended SIGNOFF PASS (the
top's ``levels`` check found both partitions' passing runs).

.. list-table:: Before (R26) and after (R27), sign-off's figures
   :header-rows: 1

   * - figure
     - ``mac_slice``
     - ``ring_engine``
     - ``gemv_tile``
   * - setup WNS at SS
     - +45.4 to +43.6 ps
     - +56.9 to +46.2 ps
     - +105.4 to +121.9 ps
   * - hold WNS at FF
     - +9.9 to +10.0 ps
     - +5.5 to +13.0 ps
     - +11.8 to +16.4 ps
   * - routed standard cells
     - 17,166 to 17,763
     - 14,989 to 16,379
     - 9,201 to 9,918
   * - cell area
     - 2,613 to 2,667 um2
     - 2,529 to 2,658 um2
     - 1,019 to 1,082 um2
   * - static drop
     - 0.75% to 0.78% (of 1.25%)
     - 0.99% to 0.99% (of 1.25%)
     - 1.33% to 1.12% VDD, 1.17% to 1.10% VSS (of 1.75%)
   * - power
     - 42.5 to 42.7 mW
     - 71.9 to 71.9 mW
     - 260.4 to 261.5 mW

Flat timing (``make flat_timing``) of R27 met setup by +63.1 ps at SS and hold by
+13.2 ps at FF (crossings +21.4 ps), against +63.0 and +5.4 ps in R26. The skew within
each level is 19.9 to 25.8 ps at SS, and 34.1 ps over the tile. The die is 397.44 x
198.72 um (78,979 um2), inside the outline goal, and the flat utilization is 53.2%.
SLVT is 0.60% of the slice's cells, 0.26% of the ring engine's, 5.69% of the top's own
and 1.06% flat.

Insertion delay of a partition
------------------------------

A slice's own insertion delay reads about 182 ps at SS flat against 171 ps in its
timing view, and the ring engine's 155 against 146 ps. Two causes make up the whole
difference, and both lie at the partition's clock pin. The views are written from
constraints without a driving cell, so the clock port switches with a slew of 0 ps,
while flat the pin sees 20 to 28 ps at SS from the top's buffer. Timing the ring
engine alone with that slew on its clock port moved its insertion from 146.3 to 152.3
ps, and the slice's from 171.0 to 178.2 ps. The rest is the top's wire from its last
clock buffer to the pin, which flat timing counts inside the partition, because it
takes the pin's arrival at that buffer's output (3.4 against 0.7 ps for the ring
engine, 7.6 against 3.3 ps for a slice). From the first clock buffer inside the
partition to its registers flat and alone agree within 0.6 ps. Neither cause moves
hold inside a partition, because both lie on the common part of every clock path.

Room for the lane parity change
-------------------------------

``make ring_room`` on the routed ring engine of R27 counts 13,640 sites of 0.054 x
0.27 um in the room between the bank halves (124 rows of 110 sites, die coordinates
72.006 to 78.006 um by 0.270 to 33.870 um), and every one of them is free. The raised
repair cap placed no buffer there. The checker needs 1,843 sites by its trial
synthesis. The paths from the ring-in port register's data outputs have 597.7 ps of
setup slack at SS.

Congestion under ``u_ring``
---------------------------

``make gemv_tile-route-congestion`` on the routed top of R27:

.. code-block:: text

   cut (um)  band     layer   tracks   free  routed  share  guides  share
   161.06    channel  M2         209    182     149    82%     150    82%
   161.06    channel  M4         168    168     138    82%     182   108%
   161.06    channel  M6         127    113      94    83%     114   101%
   161.06    channel  all        504    463     381    82%     446    96%
   161.06    strip    all        419    386     200    52%     213    55%

The west channel carries 381 of its 463 free tracks after routing, as in R26 (379),
and the detailed route closed with no violation. The global route's guides ask for
more M4 and M6 than the cut has, and 68 gcell edges of the channel between x = 123.7
and 167.6 um are over the M2 reserve, the fullest at 28 of 24. The strip at the west
cut went from 28% to 52%. The top has 717 more cells than in R26, 545 of them from the
routed hold repair at its 17 ps margin; where they stand was not mapped. The report does not call
for splitting the fill stage west and east: the routed wires leave 82 free tracks at
the west cut, and nothing failed to route. The margin is thin, and the map below shows
where a later change of the top would have to look first.

.. image:: ../doc/images/gemv_tile_west_cut.png
   :width: 640
   :alt: Horizontal usage of the global route per gcell around u_ring in R27, fullest
         in the channel west of u_ring's centre

Not checked
-----------

The top's DRC deck ran on its usual 160 of 800 windows. The insertion experiment was
run on the ring engine and a slice alone, not through new views. The first attempt's
58 route violations were not repaired, since the fix changed the buffer set.

Hold buffers by path class
--------------------------

Analysis run A1 sorted the hold repair's buffers of the routed layouts of R28 (commit
0fc84c3, the same DEFs as R27) by the class of path that each one serves. The repair
names every buffer it inserts ``holdN``, and no other step uses that prefix, so the
count takes every instance of that name. Each buffer goes to the class of the worst
hold path through it, at SS or FF in the functional mode, by that path's startpoint
and endpoint. You can repeat the count with ``make hold_buffers``, which writes its
tables to ``build/analysis/hold_buffers/summary.txt`` in about 8 s.

The ring engine's logs report 4,914 insertions, 3,962 of them in the repair after the
clock tree, and 4,905 remain in the routed netlist (3,320 BUFx2 and 1,585 BUFx4 of its
3,927 BUFx2 and 1,692 BUFx4). The counts of the slice (3,166) and of the top (2,111)
equal the sums of their logs. The shares below are of each level's standard-cell
area, without fillers, taps and macros.

.. list-table:: Hold buffers by path class in A1: cells, area and share of the level's cell area
   :header-rows: 1

   * - class
     - ``ring_engine``
     - ``mac_slice``
     - ``gemv_tile``
   * - scan shift hops (register output to the next register's SI)
     - 3,228, 264.0 um2, 9.93%
     - 1,245, 96.4 um2, 3.62%
     - 579, 34.4 um2, 3.18%
   * - ring-in ports (``ring_in_*``, ``ring_out_credit``)
     - 281, 24.0 um2, 0.90%
     - no such ports
     - none
   * - other input ports
     - 345, 32.3 um2, 1.22%
     - 906, 78.7 um2, 2.95%
     - 904, 69.7 um2, 6.44%
   * - output ports
     - none
     - none
     - 320, 18.7 um2, 1.73%
   * - register-file inputs
     - 841, 68.1 um2, 2.56%
     - no register file
     - no register file
   * - SRAM inputs
     - no SRAM
     - 845, 69.6 um2, 2.61%
     - 228, 15.3 um2, 1.42%
   * - partition outputs to registers
     - not a class here
     - not a class here
     - 3, 0.2 um2, 0.02%
   * - register to register, at D
     - 210, 15.5 um2, 0.58%
     - 170, 12.5 um2, 0.47%
     - 77, 5.0 um2, 0.46%
   * - all hold buffers
     - 4,905, 403.9 um2, 15.20%
     - 3,166, 257.2 um2, 9.64%
     - 2,111, 143.2 um2, 13.24%
   * - standard cells of the level
     - 16,379, 2,657.6 um2
     - 17,763, 2,667.3 um2
     - 9,918, 1,081.5 um2

No buffer serves a path from a register file or an SRAM, nor a clock-gate enable, and
none is left without a hold path. The input-port rows split by bus as follows: in the
ring engine ``part_data`` takes 290 and ``rb_addr`` 30, in the slice ``wfill_data``
takes 774, and at the top ``wfill_data`` takes 686, ``act_data`` 122 and
``reg_wdata`` 53. The top's output-port buffers stand between ``u_ring``'s pins and
the tile's ``ring_out_data`` (187) and ``res_data`` (112) ports. Nearly all
register-file and SRAM buffers sit on write data (``wdata_in`` 818, ``wd_in`` 804 in
the slice and 201 at the top).

The longest chain of each class, with its hold slack now:

.. code-block:: text

   ring_engine  ring_in_data[92] -> u_receive.in_data_q[92]/D                        4 buffers, +26.2 ps
   ring_engine  part_data_q[84]/QN -> u_bank3_high.u_macro/wdata_in[20]               5 buffers, +54.8 ps
   ring_engine  scan_en -> u_receive.initial_left[3]/SE                                3 buffers, +27.5 ps
   ring_engine  u_receive.gen_entry[3].data_q[61]/QN -> u_receive.gen_entry[7].data_q[33]/SI
                                                                                       3 buffers, +35.6 ps
   ring_engine  u_adder.read_upstream[42]/QN -> u_adder.data_upstream[42]/D           2 buffers, +23.8 ps
   mac_slice    wfill_data[204] -> wfill_odd_q[76]/D                                  4 buffers, +17.0 ps
   mac_slice    wfill_addr_q[3]/QN -> u_wmem_odd0.u_macro/addr_in[3]                  5 buffers, +48.1 ps
   mac_slice    gen_column[7].u_column.partial_q[2]/QN -> weight_even1_q[99]/SI        5 buffers, +46.1 ps
   mac_slice    gen_column[5].u_column.sum_q[4]/QN -> gen_column[5].u_column.product_q[4]/D
                                                                                       2 buffers, +27.9 ps
   gemv_tile    wfill_data[105] -> u_fill_path.port_data[105]/D                       4 buffers, +56.4 ps
   gemv_tile    u_ring/res_data[93] -> res_data[93]                                    3 buffers, +80.7 ps
   gemv_tile    u_act_buffer.port_data[43]/QN -> u_act_buffer.u_abuf0.u_macro/wd_in[43]
                                                                                       4 buffers, +36.1 ps
   gemv_tile    u_fill_path.slice_data[33]/QN -> u_fill_path.port_data[116]/SI         3 buffers, +57.1 ps
   gemv_tile    u_ring/rb_rdata[4] -> u_reg_core.rdata_hold[4]/D                       2 buffers, +58.0 ps

The register names above drop the synthesis suffix (``$_DFF_P_`` and the like).

Scan shift hops are the largest class at every level, two thirds of the ring engine's
buffers. They are not caused by skew: the median difference of the capture and launch
clock arrivals at FF is 0.1 ps in the ring engine and 0.3 ps in the slice. A direct
hop has about 30 ps of clock-to-QN at FF against the SI hold time (6.7 ps), the 8 ps
hold uncertainty and the repair margin (13 ps in the ring engine, 10 ps in the slice).
Where the two registers hang on different clock nets, the derates on both unshared
branches of the tree take the rest, and the hop needs a buffer:

.. list-table:: Scan hops by the clock nets of their two registers, A1
   :header-rows: 1

   * - level
     - hops on one clock net
     - of them buffered
     - hops across two clock nets
     - of them buffered
   * - ``ring_engine``
     - 1,104
     - 0
     - 2,852
     - 2,609 (91%)
   * - ``mac_slice``
     - 1,159
     - 0
     - 1,472
     - 1,068 (73%)
   * - ``gemv_tile``
     - 584
     - 333 (57%)
     - 406
     - 203 (50%)

The chains are stitched after a first global placement, in a serpentine by position,
and the clock tree forms its clusters later without regard to them, so most hops cross
from one leaf net to another. The next job can stitch the chains again after the tree,
leaf net by leaf net, so that a chain leaves each cluster once. In the partitions no hop within a net needed a buffer, so
this bears on most of the 3,228 buffers (264 um2, 9.9% of the cell area) in the ring
engine and of the 1,245 in the slice. The top's routed repair works at a 17 ps margin
and buffers hops within a net too, so ordering helps it less. The few hops left between
clusters could then take a lockup latch, but the latches are on the partitions'
dont-use list today. A cheaper cell is a further lever: the partitions' dont-use list
bars the HB delay cells (``*xp*``), so their repair uses BUFx2 (0.0729 um2) and BUFx4
(0.1021 um2), while the top's repair uses HB1xp67 (0.0583 um2) for most of its
buffers.

Input ports cost 2.3 to 3.0 buffers per bit at every level (1.9 on the ring-in ports).
Every port budget has ``-min 0`` at the mean clock arrival, so hold at a port register
is met as if the neighbour's register switched at the mean arrival with no
clock-to-output delay and no wire. These buffers also cost setup: in A1 the worst setup
path of both partitions is an input-port path carrying three hold buffers (see Speed
headroom of the release layouts, Slack by path class). On the chains above each buffer adds 10 to 17 ps at
FF, so a ``-min`` of about 30 ps, taken from the driving register's clock-to-output and
wire in flat timing, would stand for two of them per bit. The top's 320 output-port
buffers have the same cause on the ``-min 0`` output delays of the ring and result
ports.

The register-file and SRAM inputs take 2.2 to 2.7 buffers per pin, because the
macros' typical-only views ask 50 ps of hold on every data pin. In A1 their write paths
have +94.1 ps (register file) and +182.6 ps (slice SRAM) of setup slack at SS, and
their read paths more than +500 ps, so the next job can clock the macros earlier than
the registers by a latency for the tree builder and trade write setup for hold.
Register-to-register paths at D cost under 0.6% at every level and need no action.

The class of a buffer is that of the worst hold path through it. A buffer on a net
that also feeds other endpoints counts once, in its worst path's class, and the count
does not tell which buffers of the earlier repairs (on estimated wires) no longer
decide any path. The shift mode was not timed on its own, since its hold checks on the
scan paths equal the functional ones (same clock uncertainty, the same tree).

Hold buffer chains
------------------

For the 1.25 GHz grade the hold margins were derived again from the longest chains of
hold buffers in release 1.0.1 (R29). You can repeat the timing with ``make
hold_chains``, which writes its tables to ``build/analysis/hold_chains/summary.txt`` in
about 12 s. For each level it takes the 50 endpoints with the most ``holdN`` buffers on
their worst hold path and times them on the final parasitics at SS and FF. It then
times the same endpoints on the clock-tree stage's database, once with that stage's
buffers and once with every hold buffer removed, on the wires estimated from the
placement as that stage times them. The bare figures are the slack that the first
repair started from. With its buffers in place the clock-tree database reads the
stage's logged WNS exactly (21.9 ps at SS and 10.0 ps at FF in the slice).

.. list-table:: Medians over the 50 longest chains of each level, R29, ps
   :header-rows: 1

   * - level, class (endpoints)
     - buffers
     - hold before repair, SS / FF
     - FF after the clock-tree repair
     - hold at SS, final
     - hold at FF, final
     - setup at SS, final
   * - ``mac_slice``, input ports (22)
     - 4
     - -45.9 / -29.4
     - 12.7
     - 45.8
     - 16.5
     - 50.6
   * - ``mac_slice``, SRAM pins (27)
     - 4
     - 56.3 / 16.0
     - 23.6
     - 110.7
     - 41.2
     - 547.2
   * - ``ring_engine``, input ports (7)
     - 3
     - -21.7 / -16.6
     - 15.8
     - 58.1
     - 24.7
     - 285.6
   * - ``ring_engine``, register-file pins (43)
     - 3
     - 58.6 / -0.5
     - 26.6
     - 129.7
     - 36.1
     - 184.1
   * - ``gemv_tile``, input ports (44)
     - 4
     - -40.3 / -41.3
     - 20.4
     - 130.3
     - 59.0
     - 163.5
   * - ``gemv_tile``, SRAM pins (6)
     - 3
     - 46.9 / -0.9
     - 22.2
     - 111.4
     - 32.0
     - 582.5

The slice's one scan hop in the set (``weight_even1_q[99]/SI``) carries 5 buffers and
ends at +46.1 ps at FF from -8.0 ps bare.

FF binds every chain. On all 150 endpoints the final hold slack at SS is higher than
at FF, by 23.9 ps at the least, and no endpoint is below +36.5 ps at SS. Before repair
the slice's input ports read worse at SS than at FF (-45.9 against -29.4 ps), because
the 5% derates act on a clock insertion delay of 200.4 ps at SS against 120.2 ps at FF. A buffer, however,
adds 1.9 times its FF delay at SS, so the FF check asks for more buffers and SS ends
20 to 30 ps clear. A repair at FF alone can be expected to give the same chains, but it was
not run. The 8 ps hold
uncertainty and the derates set how much delay a chain needs, and the ``-min 0`` port
budgets set it for the ports (-29 ps bare at FF in the slice, -17 ps in the ring engine
and -41 ps at the top). None of them puts a chain above its margin.

The slack above the margin comes from four places:

* The step of the repair. At FF a BUFx2 adds 10.0 ps (9.1 ps at the least) and a BUFx4
  13.4 to 15.0 ps. The top's delay cells add 10.9 ps (HB1xp67), 17.8 ps (HB2xp67),
  25.8 ps (HB3xp67) and 35.8 ps (HB4xp67). A chain can end up to one step above the
  margin of the stage that repaired it.
* Padding by the repair. The repair also pads endpoints that meet the margin narrowly.
  Repeated on the bare clock-tree database of the slice without that padding, the
  repair reached the same WNS (10.00 ps at FF) with 146 fewer buffers (1,713 against
  1,859), and the median FF slack of the 50 endpoints at that stage fell from 22.2 to
  14.0 ps. In the ring engine it saved 109 of 4,023 buffers.
* The estimate of the clock-tree stage. On the chains whose buffers all come from the
  clock-tree repair, the final FF slack is higher than that stage read by +3.0 ps in the
  slice (-1.9 to +7.1 ps), +8.8 ps in the ring engine (+3.6 to +16.9 ps) and +9.6 ps at
  the top (+7.6 to +10.2 ps, three chains).
* Later repairs. Buffers from the global-route or routed repair sit on 27 of the
  slice's 50 chains and on 47 of the top's. The top's input ports read +20.4 ps at FF
  after the clock-tree repair and +59.0 ps at the end, with one or two cells added at
  global route.

The SRAM and register-file write pins need little delay (-0.5 ps bare at FF in the ring
engine) but leave the clock-tree repair already 7 to 14 ps above its margin. The one
chain traced, to ``u_bank3_high.u_macro/wdata_in[20]`` (5 buffers, +49.5 ps at that
stage), runs through a pair of inverters from the setup repair that fans out to four
pins. Why the repair adds these buffers was not isolated.

Settings for the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - ``mac_slice``
     - ``ring_engine``
     - ``gemv_tile``
     - supporting figure
   * - corners of the repair
     - SS and FF, as now
     - SS and FF, as now
     - SS and FF, as now
     - SS binds none of the 150 chains and is at least 23.9 ps above FF
   * - hold margin at the clock tree and global route
     - 10 ps, as now
     - 10 ps (was 13)
     - 10 ps (was 15)
     - extracted FF slack is at least +3.6 ps (ring engine) and +7.6 ps (top) above the
       clock-tree reading, and -1.9 ps in the slice
   * - hold margin on the routed layout
     - 10 ps, as now
     - 13 ps, as now
     - 17 ps, as now
     - this repair reads the extracted wires that sign-off reads
   * - padding of narrowly met endpoints
     - off
     - off
     - not tried
     - 146 and 109 buffers fewer at the same WNS
   * - hold cells
     - BUFx2 and BUFx4, as now
     - BUFx2 and BUFx4, as now
     - HB1xp67 to HB4xp67 at the clock tree, HB1xp67 and BUFx2 after it
     - BUFx2 alone took 2,251 and 5,127 buffers for the same WNS (+21% and +27%); HB1xp67
       and BUFx2 alone stopped at the buffer cap with -11.0 ps at FF
   * - cap on hold buffers
     - 40%, as now
     - 40%, as now
     - the default, as now
     - no repair of R29 reached its cap

The padding is switched off by an option of the router's repair that OpenROAD lacks, so
it belongs in the tool include beside the tree builder's options. The ``-min 0`` port
budgets remain the largest single cost, four buffers on each of the slice's and the
top's longest port chains, and each of these buffers takes about 21 ps (a BUFx2 at SS
with the late derate) from the path's setup slack, which is +50.6 ps on the slice's port chains
at 888.9 ps.

These figures were not checked: flat timing of the tile with the changed margins, a
full layout run with any of the settings above, the shift mode, the ECO ring engine
(``ring_engine_eco``), and the global-route stage's own reading of the chains, which was
not timed. The trials repeated only the clock-tree repair, on the bare clock-tree
database.
