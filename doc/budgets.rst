Partition budgets
=================

Every partition port is registered inside its partition: an input goes straight to
a port register, and an output is driven straight from one. Each port path therefore
crosses the boundary exactly once, between a register of the partition and a register
or pin of the top. The partition keeps a fixed allowance for its own side of that path,
and the top's wire and its launching or capturing register take the rest of the
period. You set the budget of a partition port as the external delay that the top
takes, counted from the mean clock arrival at the partition's registers.

Period split
------------

The core clock has a period of 888.9 ps and a setup uncertainty of 27 ps, so a path
between two registers has 861.9 ps. The partition's allowance for a registered port
is 201.9 ps, and the external delay is 660 ps.

.. table:: Partition side of a registered port, SS, 0.63 V, 100 C, LVT

   ==================================  ==========  ==========
   item                                input       output
   ==================================  ==========  ==========
   port register (setup, clk to QN)    28 ps       49 ps
   port buffer                         30 ps       37 ps
   wire inside, up to 30 um            15 ps       15 ps
   5% derate and hold buffers          25 ps       25 ps
   sum                                 98 ps       126 ps
   allowance                           201.9 ps    201.9 ps
   ==================================  ==========  ==========

The allowance is about twice the sum, so that the port registers can stand a little
away from the pins where the macros crowd the edge. The top then has 660 ps, which
covers its register (49 ps) and a buffered wire of up to about 400 um at 1 ps/um,
which reaches the far slice from the sequencer. Where two partitions meet, as
``part_valid`` and ``part_data`` between a slice and the ring engine, both keep
201.9 ps and the top's wire between them has 861.9 - 2 x 201.9 = 458 ps.

The ring and result ports of ``ring_engine`` connect straight to the top's pins, with
no top register between them. Their external delay is the top's own budget plus 100 ps
for the top's port buffer and the wire through the strip, so the ring engine has
888.9 - 27 - 420 = 441.9 ps for ring ports and 361.9 ps for result ports.

``scan_en`` is timed in functional mode as well, so that its buffer tree is built
and shift paths get hold repair. Its tree inside a slice reaches about 2,700 scan
flops, so the partition keeps half of the period (431.9 ps) and the top 430 ps.

Hold budgets are 0 ps at every port. The top drives each partition's clock pin early
by the partition's insertion delay, so that the registers on both sides of a port
share one mean clock arrival, and a launch at that arrival with no wire delay is the
worst case.

Budgets
-------

.. table:: Partition port budgets in both modes

   ===============  ==============================================  ==========  ==========
   partition        ports                                           max (ps)    min (ps)
   ===============  ==============================================  ==========  ==========
   ``mac_slice``    ``rst_n``, ``cmd_*``, ``wfill_*`` (in)           660         0
   ``mac_slice``    ``part_*`` (out)                                 660         0
   ``mac_slice``    ``scan_in*`` (in), ``scan_out*`` (out)           660         0
   ``mac_slice``    ``scan_en`` (in)                                 430         0
   ``ring_engine``  ``rst_n``, ``part_valid``, ``part_data``,        660         0
                    ``rb_*`` (in), ``part_credit``, ``rb_*`` (out)
   ``ring_engine``  ``ring_in_*``, ``ring_out_*`` (in and out)       420         0
   ``ring_engine``  ``res_*`` (in and out)                           500         0
   ``ring_engine``  ``scan_in*`` (in), ``scan_out*`` (out)           660         0
   ``ring_engine``  ``scan_en`` (in)                                 430         0
   ===============  ==============================================  ==========  ==========

The budgets stand in each partition's SDC (``constraints/mac_slice.func.sdc`` and the
others) and, as the limits that sign-off holds them to, in its own sign-off
configuration (``signoff/mac_slice.toml`` and ``signoff/ring_engine.toml``). The
shift mode keeps the same port delays at its 10 ns period. All delays in this section
rest on the slow corner's tables and on estimated wires, so they are estimates until
the partitions' timing views replace them.

1.25 GHz grade
--------------

At 800 ps the allowance of 201.9 ps per side no longer fits, and the estimates above
proved far from the tile's real paths. The grade's budgets are therefore the flat
tile's own delays. ``make grade_1250-budgets`` times the grade's tile flat with every
level's netlist and extracted parasitics, and takes for every partition pin the
external delay that the partition really sees, counted from that copy's mean register
clock arrival:

* For an input, the latest arrival at SS less the mean arrival.
* For an output, 800 ps less the 27 ps setup uncertainty less the time from the mean
  arrival to the required time at the pin, at SS. This does not depend on the period.
* For the minimum of an input, the earliest arrival at FF less the mean arrival at FF.

Each maximum is the worst flat delay of its class plus 20 ps, rounded up to 10 ps, so
that the next layout can move a little. The ring engine's ring and result outputs are
the tile's budgets (320 and 400 ps) plus the top's buffers and wire to the tile's pins,
which flat timing gives as 153 and 171 ps. A minimum rises above 0 only where a
register of the top or of a slice drives the port, and then to the earliest FF
arrival rounded down to 10 ps. The ring, result and scan ports come straight from tile
pins, whose own minimum is 0, and keep 0.

The budgets were taken from the flat delays of grade run G2, and the two classes that
G3's delays exceeded (the ring engine's register outputs and a slice's ``scan_en``)
from G3's. The check holds the budgets of the final layout (G10) to its own flat delays
and fails a budget below its flat delay or a raised minimum above its earliest arrival.

.. table:: Partition port budgets of the 1.25 GHz grade, both modes, in ps

   ===============  ==========================================  ======  =========  =====  ============
   partition        ports                                       max     flat, G10  min    flat FF, G10
   ===============  ==========================================  ======  =========  =====  ============
   ``mac_slice``    ``rst_n``, ``cmd_*``, ``wfill_*`` (in)      560     535.4      20     43.5
   ``mac_slice``    ``part_*`` (out)                            370     259.4      0
   ``mac_slice``    ``scan_in*`` (in)                           600     490.1      0      0.9
   ``mac_slice``    ``scan_out*`` (out)                         620     538.8      0
   ``mac_slice``    ``scan_en`` (in)                            370     338.9      0      58.8
   ``ring_engine``  ``rst_n``, ``part_*``, ``rb_*`` (in)        360     335.7      30     43.2
   ``ring_engine``  ``part_credit``, ``rb_*`` (out)             360     306.7      0
   ``ring_engine``  ``ring_in_*``, ``ring_out_credit`` (in)     420     388.5      0      1.2
   ``ring_engine``  ``ring_in_credit``, ``ring_out_*`` (out)    510     411.1      0
   ``ring_engine``  ``res_ready`` (in)                          490     468.5      0      10.9
   ``ring_engine``  ``res_valid``, ``res_data*`` (out)          620     603.1      0
   ``ring_engine``  ``scan_in*`` (in)                           480     466.1      0      26.5
   ``ring_engine``  ``scan_out*`` (out)                         520     481.0      0
   ``ring_engine``  ``scan_en`` (in)                            380     305.5      0      86.6
   ===============  ==========================================  ======  =========  =====  ============

The flat delays are the worst pin of each class over every copy. The closest class
keeps 13.9 ps (the ring engine's ``scan_in``). A later layout that moves the top must
take new budgets from its own flat delays, as grade run G9 showed (the run record
"Closure of the 1.25 GHz grade"). The grade's budgets
stand in ``constraints/mac_slice_1250.func.sdc`` and the other grade constraints, and
in ``signoff/mac_slice_1250.toml`` and ``signoff/ring_engine_1250.toml``. The run
record "Closure of the 1.25 GHz grade" shows how the released budgets failed at
800 ps.

Base with spare cells
~~~~~~~~~~~~~~~~~~~~~

The grade's base (release 1.2) takes its budgets from its own flat delays by the same
method, with one difference. Budgets taken from one layout's flat delays broke on the
next layout each time, because the top's share of a class moved by up to 62 ps between
layouts: in one, the result outputs crossed an output buffer and a hold buffer at the
tile pin, 134.8 ps, where the layout before took 72.8 ps. Each maximum is therefore the
largest flat delay of its class over the base's runs B3 to B5 plus 20 ps, rounded up
to 10 ps, and each raised minimum the lowest earliest FF arrival over those runs,
rounded down to 10 ps. The ring engine's ``scan_en`` took 360 ps after run B6 read
335.4 ps. The ring engine's result pins stand under the tile's, so ``res_*`` no longer
crosses the strip sideways.

With the lane error bits from RTL the flat delays moved again, most on the scan paths
between the partitions. The ring engine's ``scan_en`` read 372.4 ps in run F4, the
ring engine's ``scan_in*`` 516.1 ps and a slice's ``scan_in*`` 586.3 ps in run F6, and
each of the three takes that delay plus 20 ps, rounded up to 10 ps. Run F8 then read
294.4 ps on a slice's ``part_*`` outputs against 290 ps, a miss of 4.4 ps that was not
mended by raising the class, because each change of a partition's budget lays out the
partition and the top again and moves other classes (run F7 raised three classes and
the ring inputs then read 572.9 ps against 420 ps).

The ring engine with early words (run K2) left more of its ring-in hold paths to the
top, whose hold buffers for those ports then filled the strip's north-east corner,
and the top's detailed route failed with 2,528 violations. The ring inputs' minimum is
therefore -10 ps, below their earliest flat arrival, so that the ring engine pads
those paths itself. On the layouts of run P2, with the macro pairs, every class covers
its flat delay, the slice's ``part_*`` outputs at 261.7 ps against 290 ps, and the
closest class is the ring engine's ``scan_out*`` with 1.6 ps (508.4 ps against 510 ps).
Run K5, with the early words, had read 236.4 ps on ``part_*`` and 20.9 ps at its
closest class, ``res_ready``.

.. table:: Partition port budgets of the grade, both modes, in ps, with the flat delays
   of run P2

   ===============  ==========================================  ======  =========  =====  ============
   partition        ports                                       max     flat       min    flat FF
   ===============  ==========================================  ======  =========  =====  ============
   ``mac_slice``    ``rst_n``, ``cmd_*``, ``wfill_*`` (in)      600     551.3      30     45.9
   ``mac_slice``    ``part_*`` (out)                            290     261.7      0
   ``mac_slice``    ``scan_in*`` (in)                           610     496.2      0      -3.0
   ``mac_slice``    ``scan_out*`` (out)                         640     574.5      0
   ``mac_slice``    ``scan_en`` (in)                            420     398.6      0      84.9
   ``ring_engine``  ``rst_n``, ``part_*``, ``rb_*`` (in)        380     335.6      30     43.8
   ``ring_engine``  ``part_credit``, ``rb_*`` (out)             320     277.3      0
   ``ring_engine``  ``ring_in_*``, ``ring_out_credit`` (in)     410     395.8      -10    -1.8
   ``ring_engine``  ``ring_in_credit``, ``ring_out_*`` (out)    480     411.4      0
   ``ring_engine``  ``res_ready`` (in)                          480     454.8      0      -1.6
   ``ring_engine``  ``res_valid``, ``res_data*`` (out)          560     492.5      0
   ``ring_engine``  ``scan_in*`` (in)                           540     484.7      0      27.6
   ``ring_engine``  ``scan_out*`` (out)                         510     508.4      0
   ``ring_engine``  ``scan_en`` (in)                            400     350.0      0      99.5
   ===============  ==========================================  ======  =========  =====  ============

The result and scan inputs come straight from tile pins and keep a minimum of 0, and
flat timing holds their hold paths (10 ps kept at FF). The inputs that no cell reads,
the write-data bits 31:3 and address bits 1:0 of the register bus, are timed at the
top's driver of their net and held to their class like the others.

Compact derivative
------------------

The compact derivative takes its budgets from its own flat delays, over its first
layouts (runs C1 to C3). C1 was laid out against the released budgets. Each maximum is
the largest flat delay of its class plus 20 ps, rounded up to 10 ps, and each raised
minimum the lowest earliest FF arrival, rounded down to 10 ps, as in the grade.

One class pair needs more than that. The slices' ``part_*`` outputs feed the ring
engine's ``part_*`` inputs directly, so one path has a budget at each end, and each
flat delay holds the far partition's real delay. C1 measured 300 ps at the slices'
outputs and 298 ps at the ring engine's inputs, on a path that has 861.9 ps and used
about 600. Budgets of 320 and 320 let the slice slow its side to 541.9 ps, which the ring
engine's budget then misses, as run C3 did by 14.3 ps at the top (314 ps from the clock
pin of ``u_slice1`` to its ``part_data[26]``). The two budgets must cover the whole path
together: the slice's side, the wire and the ring engine's side. The slack of about
260 ps is split evenly, so that each side may take about 410 ps: the slices' output
budget is 450 ps (861.9 less 410) and the ring engine's input budget 470 ps (410 plus
60 ps of wire, the longest in C1).

The scan classes come straight from tile pins, and the top's scan wires moved by up
to 92 ps between runs (a slice's ``scan_in``: 535.1 ps in C4, 627.5 ps in C6, before
the top held them). Their budgets are the largest flat delay of the class over runs C1
to C6 plus 20 ps, rounded up to 10 ps, as the base's were.

.. table:: Partition port budgets of the compact derivative, both modes, in ps

   ===============  ==========================================  ======  =========  =====  ============
   partition        ports                                       max     flat, C7   min    flat FF, C7
   ===============  ==========================================  ======  =========  =====  ============
   ``mac_slice``    ``rst_n``, ``cmd_*``, ``wfill_*`` (in)      570     516.9      30     38.0
   ``mac_slice``    ``part_*`` (out)                            450     270.9      0
   ``mac_slice``    ``scan_in*`` (in)                           650     575.1      0      1.0
   ``mac_slice``    ``scan_out*`` (out)                         650     609.7      0
   ``mac_slice``    ``scan_en`` (in)                            480     439.2      0      80.1
   ``ring_engine``  ``rst_n``, ``part_*``, ``rb_*`` (in)        470     333.8      30     38.1
   ``ring_engine``  ``part_credit``, ``rb_*`` (out)             320     226.7      0
   ``ring_engine``  ``ring_in_*``, ``ring_out_credit`` (in)     460     382.6      0      -2.0
   ``ring_engine``  ``ring_in_credit``, ``ring_out_*`` (out)    440     340.8      0
   ``ring_engine``  ``res_ready`` (in)                          520     456.0      0      0.5
   ``ring_engine``  ``res_valid``, ``res_data*`` (out)          520     435.9      0
   ``ring_engine``  ``scan_in*`` (in)                           520     378.9      0      2.7
   ``ring_engine``  ``scan_out*`` (out)                         470     362.9      0
   ``ring_engine``  ``scan_en`` (in)                            370     307.3      0      79.9
   ===============  ==========================================  ======  =========  =====  ============

The closest class keeps 40.3 ps (the slices' ``scan_out``). The budgets stand in
``constraints/mac_slice_compact.func.sdc`` and the other derivative constraints, in
``signoff/mac_slice_compact.toml`` and ``signoff/ring_engine_compact.toml``, and, for the
top's layout, in ``flow/gemv_tile_settings_compact.tcl``. The flat check compares
that list with the partitions' budgets port by port (``--top-budgets``), and its
self-test raises one class of the list by 10 ps and must see it fail.

The budgets are only as good as the top that keeps to them. A later top run could
otherwise spend a partition's slack, as the base's runs did by up to 62 ps, and break
a budget that nothing looked at until the next flat check. The derivative's top layout
therefore holds the partitions' pins to their budgets, and ``make compact-layout`` runs
the flat check (``make compact-budgets``) after every top layout.

Holding the budgets
~~~~~~~~~~~~~~~~~~~

``hold_partition_budgets`` in ``flow/gemv_tile_setup_compact.tcl`` runs at every top
stage after the clock tree, each time the parasitics change, with the budgets that
``flow/gemv_tile_settings_compact.tcl`` lists. It takes each partition copy's
reference, the mean clock arrival at its registers, as the top's arrival at the copy's
clock pin plus the latency that the copy's timing view gives at that pin's slew, at SS
for maxima and at FF for minima. Then:

* Each input pin that a register of the top or of another partition drives gets its
  budget as a maximum delay (reference at SS plus the maximum) and a minimum delay
  (reference at FF plus the minimum), and the view's own setup and hold checks at that
  pin are switched off. The repairs then work to the budget, not to the partition's
  real slack. The hold repair's margin is taken off the minimum, since padding above a
  budget would only add hold buffers.
* Each output pin that reaches the top's registers or the tile's pins keeps its view's
  arcs, and every path through it gets a maximum delay that leaves the top the budget's
  external delay after the partition's latest change at the pin.
* An output into another partition is held at that partition's input alone.
* Inputs straight from tile pins (the ring and result links and scan) keep their
  views' checks. Their earliest arrival counts from the tile's port reference, which
  the top picks among its own registers and macros and flat timing among all
  registers. Held to their budgets' earliest time, the top's repair padded them by up
  to 120 ps at SS in run C3. The flat check holds them.

The first form of the holding (run C2) took the references at the first read of the
constraints, with the wires estimated from the placement before the clock's wire
model was set, and did not hold the outputs. Its references read about 20 ps late at
FF, so the hold repair padded inputs that needed nothing, and the ring engine's
outputs crossed new hold buffers on their way to the tile's pins. Run C3 took the
references after each stage's parasitics, and C4 left the tile-pin inputs on their
views.

