.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings of the plan and their fixes
.. ----------------------------------------------------------------------------

=========================
Design review
=========================

1. Findings
===========

The plan was reviewed before design work, from the requirements and the plan
alone, and a second review of the plan followed. Rows 18
and 19 came later, from the protocol models and from the coefficient unit's
synthesis, and changed the specification in the same way. Rows 20 to 23
come from a review of the changes of rows 18 and 19, made from the
requirements and the specification alone. Each row
gives a case in which the plan failed, its severity, the fix now in the
specification, and the test or run that covers it. The column "Covered by"
names a testbench run (``test=NAME``), a model or a flow stage, and says
"open" where nothing has shown the fix yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write 12 cycles after a read, with an operation every second cycle, lands on a bank in the cycle that a later operation reads it
     - high
     - Write-back 13 cycles after the read (cycle 14, set by the coefficient divider), so reads fall on odd and writes on even cycles
     - bank assertion, pipeline model, test=workload
   * - 2
     - Estimates accepted when a strobe arrives wait out the walk and are then dropped or applied in the wrong slot
     - high
     - ingress_tready falls after the strobe, accepted estimates are issued, and the walk starts when none is left
     - message model, test=stale
   * - 3
     - Egress held back past the next strobe leaves the counter one slot behind for good
     - high
     - Every strobe changes the counter, including an overrun, and the walk carries the slot that its strobe closed
     - test=backpressure
   * - 4
     - core_rst_n alone resets the core's copies of the control word while the registers keep theirs, and a handshake caught in reset is applied twice or lost
     - high
     - Either reset clears both halves of each crossing, and the control word is sent again when either reset ends
     - message model, test=core_reset, test=fabric_reset
   * - 5
     - A reset passed through a synchronizer leaves a port ready for two cycles while the logic behind it is in reset
     - high
     - Each handshake output is held by its own reset input directly
     - test=core_reset, test=fabric_reset
   * - 6
     - R = -2^23, P = 2^23 rounds to a coefficient of exactly -1, and the bound max + min/2 shrinks ratios by up to 11.8%
     - medium
     - D = max(P, B), with B within 0.25% above abs(R) and a margin of 2^-13, so rounding cannot reach one
     - coefficient unit bench, test=limits
   * - 7
     - At two lanes the write-back falls in cycle 15
     - medium
     - Two-lane write-back in cycle 14, where the accumulator and the nine-cycle coefficient both finish in cycle 12
     - make bench-two-lanes, on the RTL only: the block is built at four lanes
   * - 8
     - A read-back of an entry two cycles after its sounding writes the old word back and erases the sounding
     - medium
     - A read-back passes the scoreboard compare and never writes
     - pipeline model, test=readback
   * - 9
     - A control change crosses at a cycle that the ports cannot see, so no model can match bit for bit
     - medium
     - Control is held in the core and applied at the end of the drain
     - test=control
   * - 10
     - Twelve macros in twelve columns with six channels need 260.6 um against a 255.8 um core
     - medium
     - Two stacks of two 256x64 macros give ten columns and five channels, about 217 um
     - make check-floorplan, run r02 and later
   * - 11
     - An RVT tree with two levels of clock gates gives 410 to 450 ps of insertion against 380 ps
     - medium
     - LVT clock cells, wires estimated on M5, one level of gates
     - make check-clock-tree and run r04: 292 ps insertion and 56 ps skew at SS after routing
   * - 12
     - The named registers alone come to about 8,300 flip-flops, so the outline was understated
     - low
     - Flip-flop count and outline restated, and the outline follows the synthesized area
     - synthesis report
   * - 13
     - A zero coefficient at P = 0 keeps an entry sounded only every fourth slot at zero for ever
     - high
     - At P = 0 the coefficient is 0x7FFF + j0, which holds the state exactly, and the sweep writes the same coefficient
     - coefficient unit bench, test=limits
   * - 14
     - The update A + ((x - A) >>> 15) stalls far from x and truncates, so large k gives wrong coefficients
     - high
     - The shifted difference is rounded half up and k is limited to 0 to 8, where the dead band is below 2^7
     - accumulator unit bench, test=limits
   * - 15
     - core_rst_n drives the handshake outputs but has no input budget, so it can be left unconstrained
     - medium
     - core_rst_n has a 100 ps input budget, and the integration notes ask for its launching register beside the block
     - sign-off timing in functional mode
   * - 16
     - k or ENABLE changed at the strobe reaches estimates of the closing slot still in the skid buffer
     - medium
     - ENABLE and K take effect at the end of the drain and stay pending across an overrun strobe
     - test=control
   * - 17
     - HREADYOUT held low in reset breaks AHB-Lite, and a transfer addressed to the block during its own reset is lost
     - medium
     - HREADYOUT high and HRESP OKAY in reset, and ahb_hresetn is the bus HRESETn, shared with the master, which drives IDLE until it ends
     - test=fabric_reset
   * - 18
     - ahb_hresetn during a read-back lets the old result land as the answer to the next RB_ENTRY write
     - medium
     - ahb_hresetn cancels the read-back, and the core drops its request or result
     - message model
   * - 19
     - The coefficient unit with seven cycles of latency missed 709 ps by 150 to 330 ps
     - high
     - Nine cycles for the coefficient and the write-back in cycle 14, within the limit of 14
     - coefficient unit synthesis
   * - 20
     - The plan's divider of two 300 ps compare-subtract steps a stage cannot give 15 quotient digits in the cycles that nine cycles leave, and two such steps exceed the 580 ps stage budget
     - high
     - The specification now states the divider as built: radix 2 with a carry-save remainder, two units of three steps used twice, after a scaled bound in cycles 4 to 6
     - runs r03 and r05 (+20.3 ps setup after routing)
   * - 21
     - A reset that clears the read-back data register and its toggle lets the fabric side load zeros into RB_DATA
     - medium
     - Already handled: the held read-back words are datapath registers that no reset clears, and the fabric side takes a result only while RB_BUSY is set, so RB_DATA gets the old contents or the whole result
     - test=core_reset (core_rst_n from each cycle after the result toggle to past the fabric's capture, eight placements)
   * - 22
     - With eight egress words and an operation every second cycle, a word that reaches the FIFO later than cycle 14 stalls the walk to about 2,304 cycles
     - low
     - None needed: the walk measures 2,079 cycles against 2,080, which leaves one cycle of margin
     - test=workload
   * - 23
     - The plan claimed that two lanes would write back in cycle 16
     - low
     - Corrected in the specification, section 2.2 (row 7)
     - make bench-two-lanes (test=workload and test=holdoff at two lanes: walk 4,135 cycles, repeat interval 16)
   * - 24
     - The constraints loaded the egress and AHB-Lite outputs with 10 fF while sign-off and the integration notes took 5 fF for every output, so sign-off was kinder than the layout's closure
     - medium
     - The specification, section 6.2, gives one load for each port group (10 fF for egress and AHB-Lite, 5 fF for the rest), and the constraints, both sign-off configurations and the integration notes use it
     - run r09 (sign-off of both configurations with the per-port loads)
   * - 25
     - The floorplan derived the outline from each netlist, so any later netlist moved the die that the chip plans around
     - medium
     - The die of 241.49 by 162.54 um is fixed in the level's settings (section 7.1), and the floorplan stops when a netlist fills the core more than half a point away from 62% (one point from release 2.0, whose netlist fills 61.2%)
     - run r09 (floorplan report: 61.8% in the fixed core)
   * - 26
     - Chips gate a fabric clock at idle, and the interface document did not say whether ahb_hclk may stop while core_clk runs, or what STATUS and COUNTS show after it restarts
     - medium
     - The interface document (sections 1 and 5) allows the stop and makes both registers current from the 16th ahb_hclk cycle after the restart
     - test=fabric_clock_stop (ahb_hclk stopped across eight walks, then STATUS and COUNTS read), which also catches the former mutant survivor with cdc.status_sent bit 32 held high

2. Checked and found to close
=============================

The reviews also worked the following cases through and found that they close:
the 28-bit accumulators cannot overflow with the averaging form, the SRAM read
into its capture register needs about 240 ps after the 10% derate, the crossbar
from the farthest bank takes about 370 ps, the pin counts fit every edge, and
the static IR drop with point feeds was estimated at about 2.4% against 2.5%,
which leaves little margin. The tag compare into a far bank's address register
was estimated at about 650 ps, so the issue register stands beside the
scoreboard and the address has a cycle of its own.

3. Release 1.1 review
=====================

The clock gates of release 1.1 (specification, section 10) were reviewed
before design work, from the requirements, the specification and the
project as built. Four faults were shown, and the specification carries
each fix. The table below numbers them on from section 1. Run r10, the release
run of release 1.1, showed each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - An ICGx2 added at the foot of a macro drives about 40 fF and moves the macro's clock edge 31 to 45 ps later at FF. About 1,400 macro input pins need about 63 ps of hold and were repaired to 5 to 10 ps above it, so most fail hold at FF by 20 to 35 ps, in both modes
     - high
     - Each macro pin's arrival may change by at most +5 ps at FF. The gate (ICGx5 in SLVT) stands in front of the macro's leaf buffer, fed from the trunk above the branch's upper buffer, so its delay takes the place of that buffer's, and a leaf buffer may take a faster flavour (specification, section 10.3)
     - make sram-gate-arrivals (each macro pin before and after, SS and FF), sign-off hold at FF in both modes of signoff/srstrack_sram_gate.toml, passed in run r10
   * - 28
     - At SS the macro pins are the earliest sinks (222.9 ps against 270.5 ps), so a gate that adds 59 to 95 ps makes them the latest and gives 54 to 90 ps of skew against 60 ps
     - medium
     - Each macro pin stays inside the SS window that keeps skew within 60 ps (about 210 to 288 ps at r09), checked before and after routing
     - make sram-gate-clock-tree (routed, extracted wires, SS and FF), make sram-gate-arrivals, passed in run r10
   * - 29
     - The idle-power check fails only on the standard cells' share, so an ECO netlist with all twelve gates held open passes it
     - medium
     - The check of release 1.1 also fails when the whole block at idle, SRAMs included, exceeds 15% of full load
     - make sram-gate-idle-power, with a planted fault that holds the twelve gates open and must make it fail, passed in run r10
   * - 30
     - The router moves neighbouring wires and clock trunks when it routes a change in place, so a [frozen] table that keeps the signal layers fails, and one that leaves them out proves nothing
     - medium
     - The changed nets are routed in a session of their own with every other net held, and spliced into the patched DEF, so [frozen] keeps every layer with only the ECO's cells and nets excepted
     - sign-off's frozen check of signoff/srstrack_sram_gate.toml, passed in run r10
   * - 31
     - Found in the ECO, not in the review. A gate fed from the trunk is clocked about 120 ps before its macro at SS, and its enable comes from the NAND2x1 beside the macro pins (0.35 ns of slew on about 22 fF). The enable missed setup at three gates by up to 35 ps, and four enable pins broke the 0.32 ns slew limit
     - high
     - A BUFx4 in SLVT beside the enable's driver carries the enable to the gate, and the driver takes its SLVT twin of the same layout
     - sign-off setup and slew at SS in both modes of signoff/srstrack_sram_gate.toml, passed in run r10

The review also worked the following cases through and found that they
close:

- A gate's enable equals its macro's chip enable, so every macro sees the
  same enables at each edge that it gets.
- The read-back takes its word from the capture register only.
- The gates close at the first reset edge, and the clearing sweep opens them.
- Scan shift clocks the macros as before.
- The gate's enable keeps about 100 ps of setup slack at SS when it taps the
  OR output. This held for a gate at the foot of its macro, but not for the
  gate fed from the trunk that the ECO uses (row 31).
- Insertion stays under 380 ps.
- Drop, Vt mix, leakage and the gated share of flip-flops barely move.

4. Release 2.0 review
=====================

The root clock gate of release 2.0 (specification, section 11) was reviewed
once before design work, from the requirements, the specification and the
project as built. Four faults were shown, and the specification carries each
fix. The table below numbers them on from section 3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - A lone beat accepted while the gate is closed opens it for one edge, at which the beat moves from the skid buffer into the ingress register. A quiet flag registered from the state before that edge closes the gate again with the estimate held. A strobe then finds the estimate still to be applied and the walk ends about 14 cycles late (about 2,093 cycles), a read-back of that entry returns it without the sounding, and a stale beat's drop is never counted
     - high
     - Every wake term (skid beat, stale drop, captured strobe, fabric request at the second synchronizer stage) is also a term of quiet, so the quiet count restarts at the wake edge and the gate stays open (specification, section 11.2)
     - make root-gate-wake (one estimate, an estimate then a read-back of its entry, one stale beat, each after at least 20 idle cycles, in lockstep with the gate held open)
   * - 33
     - The sequencer's operation phase has no enable and steps every cycle. A gate closed for an odd number of edges leaves it inverted after wake, so every later issue, egress beat and TLAST moves by one cycle (up to three at two lanes), and the walk figure changes
     - medium
     - The phase counter is in the always-on set, and its decoded phases cross into the gated logic
     - make root-gate-lockstep (every port in every cycle of all twelve bench runs against the gate held open, idle stretches of odd and even length)
   * - 34
     - ahb_hclk may stop for any time. A strobe changes the status word and the status request toggles, and with no acknowledge the handshake stays open, so a quiet condition that waits for closed handshakes never lets the gate close, and idle stays at about 4 mW
     - medium
     - The launch side of the status crossing is always-on, and the status handshake is not a term of quiet
     - make root-gate-idle-edges (gate closed with ahb_hclk stopped across a walk), make idle-power
   * - 35
     - A wake term decoded from a synchronizer's first stage can still be metastable when the gate's latch closes (about 250 ps to resolve against about 600 ps at the second stage), and a runt pulse then reaches the whole gated tree
     - medium
     - Fabric wake terms are second-stage outputs compared with core-side state, and each first stage drives only its second stage (specification, section 11.2, the enable's fan-in)
     - sign-off's crossings check (synchronizer structure), the specification's table of the enable's fan-in

The review also worked the following cases through and found that they
close: the power arithmetic (idle about 1.8 to 1.9 mW, within the 0.6 mW cell
and 2.2 mW block targets); insertion at about 315 ps if the gate drives a
buffer beside it; the enable's timing with about 355 ps once the gated sinks
come later, and hold on the enable; the strobe, control word and read-back
wakes once row 32's fix holds; egress back-pressure, which cannot meet a
closed gate; resets and scan; the walk and ingress figures under continuous
traffic. Paths between the branches lose about 30 ps of common-path credit at
SS and 18 ps at FF, which was not shown to fail, and the skid-to-ingress bits
are likely to need hold buffers.

5. Release 2.1 review
=====================

The integration review of the release 2.0 hand-off set found four faults
that would keep a chip team from taking the block. Each was worked through
on the release 2.0 layout and is listed below with its fix in the
specification (section 12) and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The shift constraints hold the scan_en port at 1, and the port drives the SE pin of every clock gate. The kit's ICG models then make the condition of the fall-only arc ("ENA or SE") true, and OpenSTA as installed drops the rising edge: a flip-flop behind an ICGx2 with SE at 0 sees a rise at 11.7 ps, with SE at 1 only a fall at 366.8 ps. In shift no core_clk sink or macro has a rising edge in a stock timer (12,550 of 12,615 register clock pins in the release 2.0 hand-off), and in functional mode the twin gate, whose enable a tie cell holds high, leaves the 495 always-on registers without one. Replacing the twin alone mends only functional mode
     - high
     - The always-on branch is headed by a clock buffer (``always_on_head``, a BUFx3 of the root gate's delay), and the shift constraints hold scan enable at 1 on the scan flip-flops' SE pins and leave the gates' SE pins free (specification, section 12.2)
     - make handoff-stock-timing (OpenSTA as installed on the hand-off views of both modes at SS and FF, in a session that cannot see the sign-off command's files), with the release 2.0 arrangement as its planted fault
   * - 37
     - Chains by clock domain would put the 457 ahb_hclk flip-flops in one chain and about 810 core_clk flip-flops in each of the others, over the scan check's limit for sixteen balanced chains (1.01 times 787.7), and the check also rejects a chain that starts on ahb_hclk. Without a lockup latch the crossing of chain 15 holds only while ahb_hclk reaches its pin no more than about 60 ps after core_clk
     - medium
     - A lockup latch on core_clk where chain 15 changes clock, and sixteen balanced chains as before. In shift both clocks are one tester clock, and the crossing is timed through the latch with no exception (specification, section 12.1)
     - make scan-check and make check-floorplan (a chain that changes clock without a lockup latch fails, planted fault ``scan_crossing_without_latch``), make scan-crossing (setup and hold through the latch at SS and FF)
   * - 38
     - The constraint files source the sign-off command's helper and take every port delay from it, and the hand-off set copied them unchanged. On the chip team's machine reading stops at that line and no port budget applies, while a check run on this machine passes
     - medium
     - The hand-off set carries constraints for each mode with the helper's result written out, generated from the layout (specification, section 12.3)
     - make handoff-stock-timing, run where the sign-off command's files and the project cannot be seen, with a constraint file that sources an outside file as its planted fault
   * - 39
     - About 120 spare clusters, some 1,300 cells with tied inputs and open outputs, stand against the rule that every cell serves the function
     - low
     - The specification names spare cells as the one kind of cell that serves only a later repair, with that reason, and every count that sees them names their prefix ``spare_`` (specification, section 12.4)
     - the spare list in the hand-off set, make check-floorplan (count and spread, planted fault ``spares_removed_from_one_half``), the equivalence, gated-share, Vt-mix and idle-power figures

6. Release 2.2 review
=====================

The REVISION register of release 2.2 (specification, section 13), built in
metal from release 2.1's spare cells, was reviewed once before design work,
from the requirements, the plan and the project as built. Four faults were
shown, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The ECO starts from a release 2.1 database that ``make signoff`` rebuilds in the same run. A run at another thread count, a router update or an edit under flow/lib gives another placement and other pins, and [frozen] then compares the ECO with that rebuild and passes, while its metal no longer fits the release 2.1 base layers. No source gives the list of changed masks
     - high
     - The metal stage stops unless the rebuilt start DEF has the recorded SHA-256 of the release 2.1 hand-off DEF, the ECO's scripts stand in eco/, and the changed masks come from a layer-by-layer comparison of the two GDS files (specification, sections 12.4 and 13.3)
     - make metal-start, with a start DEF moved by one site as its planted fault ``start_def_differs``; make metal-masks and the mask list in the hand-off set
   * - 41
     - Spares are known by their prefix only. Once a spare AO21 drives ahb_hrdata[5]'s buffer, the isolation check fails, the equivalence step deletes the gates and leaves eight port buffers undriven, a removed tie leaves A2 floating, and the hand-off spare list offers used gates as free. The floorplan check of spare ties runs only on the placed DEF
     - medium
     - A change list names the used gates and the ties that they read, every spare-aware step takes "used" from it, and the spare section of the floorplan check runs on the ECO database (specification, section 13.4)
     - make metal-isolation with the planted faults ``used_spare_unlisted`` and ``used_tie_unlisted``, make metal-equivalence (used spares kept), make metal-check-spares, the spare list of the release 2.2 hand-off set
   * - 42
     - [frozen] as first planned held M1 and M5 to M9 only, so a neighbour or a clock net could be routed again on M2 to M4 and still pass, with core skew at 49.8 ps against 60 ps
     - low
     - Every layer is held, ``except`` names only the change list's nets, a goal caps nets_rerouted, and clock nets are held in the route session (specification, section 13.3)
     - sign-off's frozen check and the nets_rerouted goal of signoff/srstrack_metal.toml, with a spare moved by one site as its planted fault ``spare_moved_one_site``; make metal-frozen-check
   * - 43
     - The plan claimed antenna rules met by a layer jump, but the kit has no antenna data (sign-off's antenna check had nothing to judge in run r12), and a jump from M3 or M4 would need a held layer
     - low
     - The record states that the antenna check has nothing to judge in this kit and gives the longest new run into a gate input on each layer
     - the run record of release 2.2 (make metal-wires)

7. Release 2.3 review
=====================

Release 2.3 clears both halves of the clock crossings on every core reset,
whatever ahb_hclk does (specification, section 6.3, and the interface
document, section 7). The change was reviewed once, from the interface
document, the plan, the faults of release 2.2 that the README's section
Release 2.3 gives and the changed RTL, by working cases cycle by cycle and
in directed and random simulation with synchronizers that resolve either
way. Two faults
were shown, and the design or the interface document carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - The fabric's answer to a core reset was a level wake term of the root gate. With ahb_hclk stopped after the fabric had seen the reset and before it saw the reset end, the frozen synchronizer held the answer, and the gate stayed open for the whole stop (2,000 of 2,000 cycles open, against 0 in release 2.2)
     - medium
     - Only the arrival of the answer wakes the gate, which clears the gated registers of the core half at its first edge, and the quiet count keeps the gate open for eight more cycles (specification, section 11.2)
     - make reset-crossing, case of a reset seen before a stop, counting closed edges of the gated clock during the stop
   * - 45
     - After a core reset that ended while ahb_hclk was stopped, the fabric side learns of it only in the first running cycles after the restart. A SLOT_LOAD, STATUS bit 2 or RB_ENTRY write in those cycles gets OKAY while CORE_RESET may read zero, and the fabric reset then drops the load or the clear and abandons the read-back
     - low
     - None in the RTL, since the fabric registers reset synchronously and need an edge. The interface document, section 7, counts such a write as made before the reset, and CTRL keeps a value written then
     - the interface document, section 7. No check of the project runs this case; the review ran it in directed simulations that are not kept
