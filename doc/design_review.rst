Prawn-GEMV design review
========================

Reviewers who had no part in the plan received only the requirements and the plan,
worked concrete cases through it and reported each fault that they could show with a
failing case, and the table below keeps the result. The last six rows come from a
second review of the revised plan. Every fix is part of the Prawn-GEMV specification.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - **Ring stalls with every output busy.** Eight ranks in lockstep each inject
       their first chunk. A downstream rank can add only once its own second chunk
       exists, a chunk period later. Its receive buffer fills and the inject stalls
       after about 10 of 128 flits. When the second chunks exist, every output is
       still held by its stalled inject, no buffer drains, and compute stops once four
       chunks fill the banks.
     - high
     - A received flit never waits for the output. When the output is busy, its sum
       is written back into its bank word and sent later from the bank.
     - Murphi message model (deadlock), testbench run ``lockstep``
   * - **No fill slack at batch 4.** Fill and compute of a weight set both take 1,024
       cycles. A fill that starts when the swap reaches the slices arrives about 3
       cycles late. A weight set then takes 1,027 cycles and the tile reaches only
       127.6 MACs per cycle.
     - high
     - A weight set counts as present at its last accepted beat, and the next fill
       starts in the swap cycle. The fill pipeline then runs ahead by its depth
       and stays gap-free across slice changes.
     - testbench run ``workload`` (``macs_per_cycle`` at batch 4)
   * - **Result backpressure arrives too late.** ``res_ready`` low for one cycle
       reaches the issue stage two cycles later, when up to five flits are already
       past the receive buffer with nowhere to wait.
     - medium
     - An 8-flit result FIFO, whose free count less the flits in flight gates issue.
     - testbench run ``backpressure`` (``res_ready`` random during the final chunks)
   * - **Short passes overrun the hand-off.** A pass of 8 words ends every 8 cycles,
       but a hand-off takes 16 beats, and the output register is reloaded while beats
       8 to 15 are unsent.
     - medium
     - Passes are at least 16 words long.
     - testbench run ``params`` and every run but ``workload``, all at 16-word passes
   * - **Narrow slices mix tokens across ranks.** With 12 MAC columns a pass gives 12
       words. Chunk boundaries then fall at different pass offsets on different ranks
       and the lane add sums partials of different tokens.
     - medium
     - A pass always sends 16 beats, with zeros past the last column, and ``BATCH``
       divides 8.
     - reference model self-test (chunk map), and every testbench run, which checks
       the partial stream at the synthesized ``MAC_COLUMNS``
   * - **Core reset alone breaks the link credits.** After a core reset the receiver
       returns 8 new credits to an upstream sender that still holds 8, and its buffer
       can overflow. The sender restarts with none, and the downstream end, not reset,
       returns none. The ring stops.
     - high
     - ``rst_n`` also resets the link controllers' port logic. Both ends restart
       together, and the operation is aborted.
     - testbench run ``core_reset``, with the link controller model reset with the core
   * - **Streams out of phase after a core reset.** The NoC router, not reset,
       continues a fill at beat 301, which the restarted sequencer writes as slice 0,
       word 0, and every later weight set stays out of phase.
     - high
     - ``wfill_ready`` and ``act_ready`` stay low after a core reset until the host
       arms each stream again.
     - testbench run ``core_reset`` (no beat taken before the arm, correct results
       after it)
   * - **Clock gating hides the reset.** With the sequencer in reset the gated
       registers see no clock edge. ``part_valid`` and the beat counter are then
       unknown at power-up and stale after a reset in traffic.
     - high
     - Every clock-gate enable includes the reset, and valid, counter and control
       flops are not gated.
     - four-state reset simulation (``make fourstate``, run in continuous integration),
       testbench run ``core_reset`` (a reset during a partial hand-off)
   * - **Register request overtakes its address.** ``reg_req`` arrives early in the
       ``reg_clk`` period and ``reg_addr`` at the end of its 2.0 ns budget, but the
       synchronized request can act within 1.98 ns, before the address settles.
     - medium
     - Every register-port input is registered on ``reg_clk`` at the port, and only
       the registered request is synchronized. The crossing has a written maximum
       delay.
     - clock-domain crossing check, testbench run ``regs`` (every access with the late address)
   * - **Upstream flit added to an unwritten word.** Rank ``r - 1`` produces a chunk a
       full chunk period before rank ``r``, so its flits arrive before the local word
       exists and stale data is added.
     - medium
     - Each bank carries its tag, chunk and written-word count, and a flit waits for
       its local data. A flit that matches no queued chunk is dropped, counted and
       flagged.
     - Murphi message model (data), testbench runs ``regs`` and ``ring_errors``
   * - **No taps in the SRAM pin channels.** Four 16.72 um macros in a 93 um slice
       leave two channels of about 13 um, and the stock tap command skips rows shorter
       than 14 um. The read registers there break the tap rule.
     - medium
     - The floorplan script places a tap in every row segment of every macro channel,
       in both partitions.
     - CI floorplan check, placement check of the early sign-off run
   * - **West-east congestion past the ring engine.** Over ``u_ring`` the top has
       only vertical M7. Every west-east wire crosses a 15 um cut of about 720
       usable tracks, and a single fill stage in the west puts 633 wires there.
     - medium
     - The fill stage sits in the strip at the centre and the broadcast splits west
       and east. The specification keeps a crossing budget of about 380 wires.
     - global-route congestion map of the top, run record Top strip and channel
   * - **Port registers at two clock depths.** If the top balances a partition's
       clock pin against its own flops, the partition's port registers sit 100 to
       150 ps later than the top's, which breaks skew and costs about a thousand hold
       buffers.
     - medium
     - Each partition has an insertion-delay budget for each corner, and the top
       drives its clock pin early by that latency. Boundary hold buffers are counted
       in the cell estimates.
     - flat timing at SS and FF, skew script
   * - **No via path from the top's M8 to a partition's M6.** Both layers are
       horizontal. A slice fed only at its edges drops about 1.6% inside, which
       neither level's IR run sees.
     - medium
     - M7 power straps over each partition, at most 20 um apart and aligned to its M6
       pins, taken out of the top's M7 signal budget.
     - IR check at both levels; the record "Top sign-off" (section Drop of both
       levels) gives the sum of the levels at each partition. A flat drop analysis
       was not run.
   * - **Newer sums overtake an older chunk.** A sum of a newer chunk leaves while
       the unsent flits of an older chunk wait for credits. Once a chunk is longer
       than the credit count, the downstream buffer fills with flits that it cannot
       add yet, the older flits can no longer reach it, and the ring deadlocks.
     - high
     - A sum bypasses the bank only when it is the head chunk's next word and nothing
       is in flight from the bank. Otherwise it is written back. Only the head chunk
       sends, and chunks leave strictly in order.
     - Murphi message model with chunks longer than the credit count, lockstep ring
       run
   * - **Early flits dropped.** A flit that arrives before its local chunk is queued
       matches no chunk and is dropped, although it is the next one expected, and the
       reduction loses its data.
     - high
     - The next expected header is held at the buffer head until its local chunk is
       completely written. Only other headers are dropped.
     - Murphi message model, testbench runs ``regs`` and ``ring_errors``
   * - **Slices overrun four full banks.** When the ring backs up, all four chunk
       banks fill while the slices go on computing, and the next partials find no
       bank.
     - high
     - ``part_credit`` pulses when a bank frees. The sequencer holds one credit for
       each free bank and waits for one before the first pass of a chunk.
     - Murphi message model (bank ownership), testbench run ``backpressure`` with ring-out credits
       withheld
   * - **Write-back meets a local write.** If an add may start as soon as its own
       local word is written, its write-back can fall in the same cycle as a later
       local partial write to that bank, and each bank has one write port.
     - high
     - An add waits until its bank's local chunk is completely written. No local
       write can then meet a write-back in that bank.
     - Murphi models, testbench run ``backpressure`` (ring output held busy)
   * - **Initial credits lost on a skewed reset release.** When the tile and the link
       controller leave reset a few cycles apart, credit pulses that one end sends
       while the other is still in reset are lost, and the link runs short of credits
       for good.
     - high
     - Initial credits are returned no earlier than cycle 16 after ``rst_n`` rises,
       and each end counts credits from cycle 8 at the latest.
     - testbench run ``core_reset`` (tile and link controller model released at different
       cycles)
   * - **Register data not settled when the core acts.** With request, address and
       data captured at the same ``reg_clk`` edge, the synchronized request can act
       before a slow address or data path has settled.
     - medium
     - The request is launched one ``reg_clk`` cycle after address and data are
       captured, and the crossing has a written maximum delay of one ``reg_clk``
       period.
     - clock-domain crossing check, testbench run ``regs`` (every access with the late address)

High severity marks wrong results, lost data, a deadlock or a missed target in normal
use. Medium marks the same in a corner of use, or a layout fault that a later check
would have found. The Murphi models are described in the Prawn-GEMV model checking.

Lane parity
-----------

The section Lane parity of the Prawn-GEMV specification was reviewed in the same way
before the change's RTL and testbench were written, by one reviewer who received only
the requirements and that section. Its fixes are part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - **Idle cycles counted.** If the sticky bit and the count follow the lane bits
       without the flit's valid, a port register that holds one bad flit, or takes
       idle data, counts once a cycle, and data flops without reset leave the count
       unknown after reset.
     - medium
     - The lane-error bits are gated by the flit's valid at edge 1.
     - testbench run ``parity`` (single bad flit followed by idle cycles), four-state
       run of the ECO design
   * - **Flits during a core reset.** The section relied on the link controller to
       send nothing during reset and did not say when the first flit after reset is
       taken.
     - medium
     - The ring-in port register takes no flit while the core is in reset, and the
       first flit after it is taken as the Prawn-GEMV interface gives in section
       Resets.
     - testbench run ``parity`` (core reset in mid-traffic with bad flits pending)
   * - **Parity bits may have no pins or port flops.** Reserved inputs that drive
       nothing can lose their pins and flops in synthesis, and an ECO would then need
       new pins or would compare the parity of one flit with the data of the next.
     - medium
     - The frozen ring engine keeps ``ring_in_hdr[19:16]`` in its port register, held
       through synthesis, and the section says so.
     - ``[frozen]`` pin check of the ECO ring engine's sign-off; the frozen netlist
       holds the four port flops
   * - **New flip-flops outside scan.** The change adds about 22 flip-flops, and full
       scan is a target with frozen scan pins.
     - medium
     - The new flip-flops are scan flip-flops stitched into one ring-engine chain,
       which grows by their number.
     - scan shift check of the ECO design, through every chain
   * - **Access type of the count.** ``RW`` for a register that any write clears
       predicts the written value on the next read.
     - low
     - The count's access is ``RO, WC``.
     - testbench run ``parity`` (writes of other data to both registers)
   * - **Room off the placement grid.** 6 x 33.6 um fits neither whole rows of 0.27 um
       nor whole sites of 0.054 um.
     - low
     - The room is given in rows and sites of the routed layout.
     - free-site count of the routed frozen ring engine (record "Closure of the frozen
       design")

1.25 GHz grade
--------------

The plan of the 1.25 GHz grade (the Prawn-GEMV specification, section 1.25 GHz grade)
and its limits were reviewed against the budgets, the limits and the release records.
The figures in the failing cases are from the speed headroom of the release layouts. Each
finding keeps its number, and every fix is part of the specification or of the
grade's files.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - **DR-15 Outputs miss at 800 ps, and the plan named only inputs.** The top's
       result path ``u_ring/res_data[21] -> res_data[21]`` has +95.5 ps at 888.9 ps, so
       +6.6 ps at 800 ps, and the ECO tile's outputs read -7.4 ps flat. Partition
       outputs miss by 19 to 31 ps under their budgets, and the tile's 320 and 400 ps
       budgets are fixed in ps.
     - high
     - The ring engine's ring and result output budgets are the tile's budget plus the
       top's buffers and wire measured flat (510 and 620 ps), so that the ring engine
       drives those pins hard. Every other partition budget is the flat delay plus
       20 ps.
     - flat timing of the grade's tile at SS with the tile's ports by class, and
       ``make grade_1250-budgets`` (run record "Closure of the 1.25 GHz grade", G2
       against G3)
   * - **DR-16 Raised minimum delays would be too kind on ports fed from tile pins.**
       ``ring_in_*``, ``ring_out_credit``, ``res_ready`` and ``scan_in*`` come straight
       from tile pins at a minimum of 0. A partition minimum of about 30 ps there would
       strip ``ring_in_data[92] -> u_receive.in_data_q[92]/D`` to its margin and flat
       hold at FF would read about -20 ps.
     - high
     - Minimum input delays rise only on ports that a top or slice register drives
       (``rst_n``, ``cmd_*``, ``wfill_*``, ``part_*``, ``rb_*``), to the earliest flat
       FF arrival. Ports fed from tile pins keep 0.
     - flat hold of the grade's tile at SS and FF, and ``make grade_1250-budgets``,
       which fails a raised minimum on a pin-fed port or above its earliest arrival
       (the Prawn-GEMV partition budgets, section 1.25 GHz grade)
   * - **DR-17 The grade's RTL would break the released build.** The make rules and
       the bench runner read every ``rtl/*.sv``, and the parity patch edits the file
       that a retiming would change. A change in ``rtl/`` alters the 1.125 GHz
       netlists, and a same-named copy beside it defines a module twice.
     - high
     - The grade's RTL is the released RTL with the parity patch and a patch of its
       own, applied to a copy in the grade's tree, with its own constraints, design
       descriptions and make rules. ``rtl/``, ``eco/`` and the released constraints
       stay as they are.
     - the release run, which rebuilds the five 1.125 GHz configurations with DEFs
       equal to release 1.0.1's, and the equivalence of the grade's placed partition
       netlists with the grade's RTL (``make grade_1250-equiv``)
   * - **DR-18 The loop reserve was stated as two cycles.** The plan said three cycles
       with two in reserve, and the design has four with one in reserve. Retiming the
       receive count by a stage would take the last one.
     - medium
     - The plan says four with one in reserve, and the grade may take the fifth only
       where a report shows that nothing else closes the path. None did, and the loop
       stays at 4.
     - the ring-loop check on the grade's RTL (at most 5 cycles for every flit of a
       chunk), and the grade's flat timing, in which the paths into the adder's
       registers keep +67.7 ps
   * - **DR-19 Scaled macro powers were rounded down.** 4 x 1.25/1.125 is 4.444 mW and
       2 x 1.25/1.125 is 2.222 mW, but the limits gave 4.44 and 2.22 mW.
     - low
     - The limits give 4.45, 2.78 and 2.23 mW.
     - the IR check of each level of the grade in its sign-off

Spare cells and the metal change
--------------------------------

The plan of the grade's spare cells and of the lane error bits as a change by wires
and vias alone (the Prawn-GEMV specification, section Spare cells and the metal
change) was reviewed against the locked checks, sign-off's limits and the record of
the lane parity ECO. The findings continue the grade's numbering, and every fix is
part of the specification or of the change's files.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - **DR-20 The locked parity checks fail on the change.** The locked bench's
       parity patch compares the whole of ``RING_PARITY`` with the error bit, in
       ``expect_parity`` and in the read scoreboard's choice for the parity
       registers. With the lane bits, an error in lane 0 reads 0x3 where the bench
       expects 0x1, and a write of 1 leaves 0x2 where it expects 0.
     - high
     - The locked bench and its parity patch stay as they are and run on the base.
       The change's bench patch (``metal/lane_errors_tb.patch``), applied after the
       parity patch, rewrites both checks to compare bit 0 as before and bits 4:1
       with the expected lane bits, and adds the run ``lane_errors``.
     - the bench of ``ring_engine_1250_metal`` and ``gemv_tile_1250_metal``
       (``+test=lane_errors +seed=10`` among its runs), and the locked bench on
       the base's three configurations
   * - **DR-21 The new write-data bits have no port buffer and no measured
       budget.** The ring engine captures ``rb_wdata[2:0]`` only. Bits 3 and 4 end
       at their pins without a port buffer, while ``rb_wdata[2]`` reaches its flop
       about 50 um from the west pins through a port buffer and a hold buffer. The
       change must add the buffer and the capture flop from spares, and no flat run
       of the base timed those two pins.
     - medium
     - The ring engine's spare group beside its ``rb_`` pins holds four ``BUFx4``
       port buffers. The change's RTL widens the write-data capture to bit 4, the
       base's flat timing gives the arrivals at ``u_ring/rb_wdata[4:3]``, and the
       two pins leave the unread-input list of ``ring_engine_1250_metal``.
     - electrical and sdc checks of ``ring_engine_1250_metal``, and the port
       budgets of the changed tile (``make grade_1250-metal-budgets``)
   * - **DR-22 A spare flop taken as a port register can fall outside the port
       window.** The lane parity ECO first clocked its new flops from a leaf that
       also fed clock gates, 84 ps early against a window of 44.4 ps, and was mended
       by a new leaf buffer. A change by wires alone cannot add one, and at 800 ps
       the window is 40 ps.
     - medium
     - Spare flops hang only on leaves that clock scan flops and nothing else
       (``flow/spare_leaves.tcl``), and each spare flop's clock arrival at SS and FF
       is reported against the window.
     - clocks check of ``ring_engine_1250_metal``, and ``make spare_clocks`` in
       ``make grade_1250-own``
   * - **DR-23 A GDS check of the project's own would repeat sign-off, while the
       held layers were held by nothing.** Sign-off's frozen table already compares
       a layout with its start (base layers, placement, clock tree, pins, outline,
       and the wires and vias of the layers it names), and its decks hold the GDS to
       the database. The planned GDS comparison with its planted faults repeated
       that, and no check held M5 and M6 as they were.
     - medium
     - The frozen table of ``ring_engine_1250_metal`` keeps ``base_layers``,
       ``placement``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``, and
       lists V4 and every layer above it under ``layers``. The project's only GDS
       comparison is the mask list of the hand-off, which is a report.
     - frozen check of ``ring_engine_1250_metal``, and the mask list in the
       change's hand-off
   * - **DR-24 The top's spare flops at the register port would be on the wrong
       clock.** ``u_reg_port`` runs on ``reg_clk`` alone. A ``clk`` spare flop taken
       into a change there would capture ``reg_clk`` signals through a crossing that
       the constraints do not list, and would sit in a chain of the other clock.
     - medium
     - The top's group at the register port holds ``reg_clk`` flops on the
       ``reg_clk`` tree and in chain 23. Every other spare flop is on ``clk``.
     - crossings check of ``gemv_tile_1250`` with the spares placed, and the scan
       shift of the top's chains 20 to 23
