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
     - The die of 241.49 by 162.54 um is fixed in the level's settings (section 7.1), and the floorplan stops when a netlist fills the core more than half a point away from 62%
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
