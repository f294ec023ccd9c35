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

.. table:: Partition port budgets of the base, both modes, in ps

   ===============  ==========================================  ======  =========  =====  ============
   partition        ports                                       max     flat, B8   min    flat FF, B8
   ===============  ==========================================  ======  =========  =====  ============
   ``mac_slice``    ``rst_n``, ``cmd_*``, ``wfill_*`` (in)      600     512.2      30     42.7
   ``mac_slice``    ``part_*`` (out)                            290     233.8      0
   ``mac_slice``    ``scan_in*`` (in)                           560     460.5      0      0.9
   ``mac_slice``    ``scan_out*`` (out)                         640     599.2      0
   ``mac_slice``    ``scan_en`` (in)                            420     336.0      0      82.8
   ``ring_engine``  ``rst_n``, ``part_*``, ``rb_*`` (in)        380     330.3      30     40.5
   ``ring_engine``  ``part_credit``, ``rb_*`` (out)             320     286.6      0
   ``ring_engine``  ``ring_in_*``, ``ring_out_credit`` (in)     410     398.5      0      -1.5
   ``ring_engine``  ``ring_in_credit``, ``ring_out_*`` (out)    480     392.5      0
   ``ring_engine``  ``res_ready`` (in)                          480     451.0      0      -1.5
   ``ring_engine``  ``res_valid``, ``res_data*`` (out)          560     471.9      0
   ``ring_engine``  ``scan_in*`` (in)                           500     457.2      0      18.0
   ``ring_engine``  ``scan_out*`` (out)                         510     445.0      0
   ``ring_engine``  ``scan_en`` (in)                            360     313.6      0      82.0
   ===============  ==========================================  ======  =========  =====  ============

The closest class keeps 11.5 ps (the ring engine's ``ring_in_*``). The ring and result
inputs come straight from tile pins and keep a minimum of 0, although their earliest
flat arrival at FF is 1.5 ps before the mean clock arrival, and flat timing holds their
hold paths (10 ps kept at FF). The inputs that no cell of the base reads, the write-data
bits 31:3 and address bits 1:0 of the register bus, are timed at the top's driver of
their net and held to their class like the others: ``rb_wdata[3]`` and ``rb_wdata[4]``,
which the change reads, arrive at 204.9 and 190.6 ps at the latest and 66.2 and 58.6 ps
at the earliest. The change keeps the base's budgets, and ``make
grade_1250-metal-budgets`` holds them to the changed tile's flat delays.
