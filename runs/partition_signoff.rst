Partition routing and sign-off
==============================

Runs R10 to R16 took ``mac_slice`` and ``ring_engine`` from the clock tree of R9
through global and detailed routing, fill and the GDS merge, wrote their hand-off
views and ran the whole sign-off on each. You repeat them with
``make final views LEVEL=mac_slice`` (or ``LEVEL=ring_engine``) and
``signoff run signoff/LEVEL.toml``. Timing rests on the typical-only macro views,
so every slack here is an estimate.

Routing
-------

Global route on M2 to M6 ended without overflow at both levels. In ``mac_slice`` the
tightest gcells lie in the west channel between the first pair of SRAMs, at 111% of
what detailed routing can fill, and 1.3% of the die is above 100%. The fill data
crosses the two SRAMs that stand back to back in the middle, mostly on M6, to reach
both channels, as the layout picture shows. ``ring_engine`` is fuller: 38% of its M6
and 31% of its M4 are used, 13% of the die is above 100%, and the tightest gcells
(121%) lie over the register files, where only M5 and M6 are free. Detailed routing
converged to no violation at both levels, in 5 and 21 s with 4 threads.

The extracted wires read hold at FF up to 7 ps worse than the global routes did, on
the input ports in particular, where the register at the mean clock arrival that the
budgets count from is clocked early. The route stage therefore extracts, repairs hold
once more, clears the wires of every net on a new, moved or resized cell and routes
again (R15). That added 344 hold buffers to ``mac_slice`` and 378 to ``ring_engine``,
and the router again ended without violations.

First sign-off
--------------

``mac_slice`` (R10) passed every check but ``record``, which needs a row in
``runs/signoff.csv``. ``ring_engine`` (R11) failed two:

.. code-block:: text

   FAIL  structure  fail constant_output: 4 constant outputs not listed under [[allow]]
                    what = "constant_output": ring_out_hdr[16], ... ring_out_hdr[19]
                    fail unread_input: 31 unread inputs not listed under [[allow]]
                    what = "unread_input": rb_addr[0], rb_addr[1], rb_wdata[10], ...
   FAIL  ir         fail drop/VDD: 2.058 % (at most 1), 14.4 mV at u_bank1_low.u_macro
                    fail drop/VSS: 2.064 % (at most 1), 14.4 mV at u_bank2_low.u_macro

The unread and constant bits are the design's own: register addresses are word
aligned, no ring-engine register field lies above bit 2, and the reserved header bits
leave as zero. They are listed under ``[[allow]]`` in the ring engine's sign-off
configuration, each with its reason.

The drop sits at the register files. Sign-off adds the 2.5 mW of the limits to the
power that the register file's Liberty gives its two clock pins, about 6 mW at
1.125 GHz, so each draws over 8 mW (72 mW for the level, of which 69 mW is macros).
The solver's currents show where it drops: each register file takes its current
through about 44 vias from its M4 pins to the 0.12 um M5 straps, up to 1 mA
each, and the M5 straps carry it up to 5.4 um to the nearest M6 strap. Closer M6
straps shorten that path, and runs R12 and R13 checked the drop alone on copies of
the level with them:

.. list-table:: ``ring_engine`` static drop against the M6 strap pitch
   :header-rows: 1

   * - run
     - M6 pitch
     - VDD drop
     - M6 straps a net
     - M6 routing use
   * - R11
     - 10.8 um
     - 2.06% (14.4 mV)
     - 4
     - 35%
   * - R12
     - 5.4 um
     - 1.06% (7.4 mV)
     - 9
     - not recorded
   * - R13
     - 3.6 um
     - 0.99% (6.9 mV)
     - 13
     - 38%

Below 5.4 um the drop hardly falls, because the single vias onto the macro pins
then carry most of it. The level keeps the 3.6 um pitch, which passes with little
room. More M5 straps over the register files, as a grid of the macros in the power
grid stage, would put more vias under each and leave real margin. That stage also
places the pins, which step past the M5 straps, so it was left as it is.

Final sign-off
--------------

R14 ran the whole sign-off on ``ring_engine`` with the listed bits and the 3.6 um
pitch and passed, with 0.7 ps of hold at FF on a path from ``ring_in_data[37]`` to its
port register. R15 added the hold repair on the extracted wires and R16 repeated
``mac_slice`` with it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mac_slice`` (R16)
     - ``ring_engine`` (R15)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup WNS at SS, TT, FF
     - +45.4, +94.6, +119.3 ps
     - +56.9, +102.8, +119.6 ps
   * - hold WNS at SS, TT, FF
     - +26.6, +15.6, +9.9 ps
     - +18.8, +10.6, +5.5 ps
   * - clock skew, port skew
     - 19.2, 10.2 ps
     - 24.2, 14.3 ps
   * - static drop
     - 0.75% (5.3 mV)
     - 0.99% (6.9 mV)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - placed cells, of them logic
     - 17,166, 13,309
     - 14,989, 9,560
   * - cell area, utilization
     - 2,613 um2, 67.5%
     - 2,529 um2, 68.0%
   * - power
     - 42.5 mW, 28.9 mW of it macros
     - 71.9 mW, 69.4 mW of it macros

Not checked here: flat timing of the tile with these views, and the insertion delays
against the top's tree. The macro power and the drop are estimates, since the macros
have no power view of their own.
