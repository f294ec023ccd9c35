Speed headroom of the release layouts (A1)
==========================================

The tile is closed at 1.125 GHz, a clock period of 888.9 ps, with 27 ps of setup
uncertainty. Analysis run A1 timed the routed layouts of release 1.0 (run R28, commit
0fc84c3) at SS in the functional mode, split the setup slack by class of path, and
timed the same layouts again at 850, 825 and 800 ps to find which class fails first as
the period shrinks. No layout, RTL or constraint file changed.

What was run
------------

``make headroom`` runs ``scripts/headroom.py``, which times six designs, two sessions
at a time, and writes its tables to ``build/analysis/headroom/summary.txt``:

.. list-table::
   :header-rows: 1

   * - design
     - database and parasitics
     - loaded as
   * - ``mac_slice``
     - ``build/mac_slice/8_final.odb`` and ``.spef``
     - the slice's final stage loads it, at SS and FF, reported at SS
   * - ``ring_engine``
     - ``build/ring_engine/8_final.odb`` and ``.spef``
     - as the slice
   * - ``gemv_tile``
     - ``build/gemv_tile/8_final.odb`` and ``.spef``
     - the top's final stage loads it, partitions as their timing views
   * - ``ring_engine_eco``
     - ``build/ring_engine_eco/8_final.odb`` and ``.spef``
     - as the slice, with the ring engine's settings
   * - flat
     - every level's ``8_final.v`` and ``.spef``
     - as the flat timing check loads them, at SS alone, frozen ring engine
   * - flat ECO
     - the same with ``build/ring_engine_eco``
     - as the ECO's flat timing check loads them

The netlists and parasitics read flat carry the sha256 digests that the flat timing
summaries of R28 list. At 888.9 ps every design reads the worst slack that its own
flow reported: +44.7, +40.9 and +95.5 ps for the slice, the ring engine and the top,
+36.7 ps for the ECO ring engine, and +63.1 and +39.1 ps flat. Sign-off's own figures
for the partitions differ by up to 5.3 ps (+43.6 and +46.2 ps). Their worst paths are
port paths, whose slack depends on the corners that a session loads: a trial session
of A1 with SS alone read +42.5 and +46.2 ps. This record keeps to the flow's loading.

Each class is the worst path found with ``-from`` and ``-to`` sets of ports, registers
and macros. The classes overlap: a path of the ring loop is also register to register.
The ring loop is timed in three stages, because the adder is pipelined and no single
path runs from a ring-in port register to a ring-out port register. The stages are the
paths from the ring-in port registers (those that capture ``ring_in_*``), the paths
into the adder's registers (``u_adder``), and the paths from the adder's registers to
the ring-out port registers (those that drive ``ring_out_*``). The top alone sees no
ring loop, since the view of the ring engine hides it.

For the shorter periods every 888.9 in the functional constraints takes the new
period: the clock and, at the top, the one-period bounds of the resets and the
register-port crossings. The port budgets were taken two ways. Fixed keeps every
``-max`` delay in ps. Scaled stretches the ``-max`` delays on ``clk`` in proportion to
the period (660 ps becomes 594.0 ps at 800 ps), and leaves those on ``reg_clk``
alone. ``-min`` stays 0.

The 42 sessions took 81 s on four threads each (151 s of session time).

Slack by path class
-------------------

.. list-table:: Worst setup slack in ps at SS, 888.9 ps, A1
   :header-rows: 1

   * - class
     - ``mac_slice``
     - ``ring_engine``
     - ``gemv_tile``
     - ``ring_engine_eco``
     - flat
     - flat ECO
   * - from input ports
     - +44.7
     - +40.9
     - +130.0
     - +36.7
     - +134.2
     - +134.6
   * - to output ports
     - +58.0
     - +69.7
     - +95.5
     - +67.7
     - +101.6
     - +81.5
   * - register to register
     - +63.1
     - +68.4
     - +226.1
     - +39.1
     - +63.1
     - +39.1
   * - SRAM reads (macro to register)
     - +528.4
     - none
     - +495.0
     - none
     - +495.0
     - +495.0
   * - SRAM writes (register to macro)
     - +182.6
     - none
     - +398.0
     - none
     - +182.6
     - +182.6
   * - register-file reads
     - none
     - +571.4
     - none
     - +571.4
     - +571.4
     - +571.4
   * - register-file writes
     - none
     - +94.1
     - none
     - +53.5
     - +94.1
     - +53.5
   * - partition outputs to registers
     - none
     - none
     - +413.2
     - none
     - none
     - none
   * - registers to partition inputs
     - none
     - none
     - +150.2
     - none
     - none
     - none
   * - ring loop, from the ring-in registers
     - none
     - +167.1
     - hidden
     - +163.7
     - +167.1
     - +163.7
   * - ring loop, into the adder's registers
     - none
     - +116.4
     - hidden
     - +39.1
     - +116.4
     - +39.1
   * - ring loop, adder to the ring-out registers
     - none
     - +354.8
     - hidden
     - +351.4
     - +354.8
     - +351.4

The worst paths of the classes that decide:

.. code-block:: text

   mac_slice        inputs    wfill_data[33] -> wfill_even_q[33]/D, 3 hold buffers       +44.7
   mac_slice        registers weight_act0[15] -> gen_column[12].u_column.carry_q[10]/D   +63.1
   ring_engine      inputs    part_data[113] -> part_data_q[113]/D, 3 hold buffers       +40.9
   ring_engine      registers u_control.bank_k[2][0] -> u_control.sent[6]/D             +68.4
   gemv_tile        outputs   u_ring/res_data[21] -> res_data[21]                        +95.5
   ring_engine_eco  inputs    scan_in[2] -> u_receive.in_data_q[78]/SI                    +36.7
   ring_engine_eco  registers u_receive.count[1] -> u_adder.read_upstream[31]/D          +39.1
   flat             registers u_slice1/weight_act0[15] -> u_slice1/...carry_q[10]/D       +63.1

Flat, the slices' and the ring engine's own paths read as they do alone, to 0.1 ps,
since launch and capture share the clock path above the partition. The partitions'
port budgets give way to the tile's real paths there, and the tile's ports keep more
than +80 ps.

Shorter periods
---------------

No cell delay changes with the period, so with fixed port budgets every class loses
exactly what the period loses, and its slack at a period P is its slack at 888.9 ps
less (888.9 - P). Every session of A1 agrees with that to 0.01 ps. Each class therefore
reaches zero at 888.9 ps less its slack in the table above. With scaled budgets, the
register, macro and ring-loop classes behave the same way, and the port classes lose
less:

.. list-table:: Port classes with scaled budgets, slack in ps at SS, A1
   :header-rows: 1

   * - design and class
     - 888.9 ps
     - 850 ps
     - 825 ps
     - 800 ps
   * - ``mac_slice`` from input ports
     - +44.7
     - +34.7
     - +28.2
     - +20.1
   * - ``mac_slice`` to output ports
     - +58.0
     - +48.0
     - +41.5
     - +35.1
   * - ``ring_engine`` from input ports
     - +40.9
     - +30.9
     - +24.4
     - +18.0
   * - ``ring_engine`` to output ports
     - +69.7
     - +59.7
     - +53.2
     - +46.8
   * - ``gemv_tile`` from input ports
     - +130.0
     - +108.6
     - +90.9
     - +68.7
   * - ``gemv_tile`` to output ports
     - +95.5
     - +74.0
     - +60.4
     - +46.5
   * - ``ring_engine_eco`` from input ports
     - +36.7
     - +26.7
     - +20.2
     - +13.8
   * - ``ring_engine_eco`` to output ports
     - +67.7
     - +57.7
     - +51.2
     - +44.8
   * - flat from input ports
     - +134.2
     - +112.8
     - +94.4
     - +72.2
   * - flat to output ports
     - +101.6
     - +80.2
     - +66.5
     - +52.7
   * - flat ECO from input ports
     - +134.6
     - +113.2
     - +94.8
     - +72.6
   * - flat ECO to output ports
     - +81.5
     - +60.1
     - +46.4
     - +32.6

.. list-table:: The class that fails first, and the period at which it reaches zero, A1
   :header-rows: 1

   * - design
     - port budgets fixed in ps
     - port budgets scaled
   * - ``mac_slice``
     - from input ports, 844 ps
     - register to register, 826 ps
   * - ``ring_engine``
     - from input ports, 848 ps
     - register to register, 820 ps
   * - ``gemv_tile``
     - to output ports, 793 ps
     - none down to 800 ps (to output ports, +46.5 ps at 800 ps)
   * - ``ring_engine_eco``
     - from input ports, 852 ps
     - ring loop into the adder's registers, 850 ps
   * - flat
     - register to register (in a slice), 826 ps
     - register to register (in a slice), 826 ps
   * - flat ECO
     - ring loop into the adder's registers, 850 ps
     - ring loop into the adder's registers, 850 ps

With budgets fixed in ps the partitions fail first at their input ports, once the
period is 37 to 45 ps shorter than now, because a budget fixed in ps leaves the
receiving side the whole loss. Their worst input paths each carry three hold buffers
from the ``-min 0`` budgets (see Closure of the frozen design, Hold buffers by path
class). Flat, where no partition budget applies, the frozen tile holds down to 826 ps,
set by a slice's MAC column, and the ECO tile down to 850 ps (+0.2 ps there), set by
the ring engine's receive count feeding the adder's ``read_upstream`` registers.

For the next job's target this means the following. The layouts of R28 carry the
frozen tile to about 826 ps (1.21 GHz) and the ECO tile to 850 ps (1.18 GHz) at SS
without any change but the constraints, and only if the partitions' port budgets
shrink with the period or are set again from flat timing. Below that the
register-to-register paths of the slices and the ring engine, and the ECO's loop into
the adder, need setup repair. The macros leave at least +53.5 ps (the ECO ring
engine's register-file writes) and will not decide before 835 ps.

Threshold flavours on the worst paths
-------------------------------------

The cells on the worst 100 setup paths at SS at 888.9 ps, one path per endpoint, with
their launching and capturing registers:

.. list-table:: Threshold flavours of the cells on the worst 100 paths, A1
   :header-rows: 1

   * - design
     - slack of the 100th path
     - cells
     - LVT
     - SLVT
     - RVT
   * - ``mac_slice``
     - +48.5 ps
     - 499
     - 100.0%
     - 0%
     - 0%
   * - ``ring_engine``
     - +53.0 ps
     - 439
     - 100.0%
     - 0%
     - 0%
   * - ``gemv_tile``
     - +156.6 ps
     - 531
     - 94.9%
     - 5.1%
     - 0%
   * - ``ring_engine_eco``
     - +50.7 ps
     - 453
     - 99.6%
     - 0.4%
     - 0%
   * - flat
     - +86.8 ps
     - 1,369
     - 98.0%
     - 2.0%
     - 0%
   * - flat ECO
     - +83.4 ps
     - 1,056
     - 96.9%
     - 3.1%
     - 0%

The partitions' worst paths are all LVT, so a swap to SLVT is still open on every
path that would fail at a shorter period. Macros and partition views on the paths
(five at the top, two in the flat ECO run) are not counted.

Not checked
-----------

Hold was not timed at the shorter periods, since it does not depend on the period.
The shift mode, TT and FF were not timed. The sweep changes the constraints only, so it
shows what the present cells and wires allow, and not what a repair at the shorter
period would reach. The ring loop's three stages are chosen by the registers at the
ring ports and by the instance name ``u_adder``, so the stages are exact, but a path
of the loop that passes neither the ring-in registers nor the adder's registers is
counted only as register to register.
