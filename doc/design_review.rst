.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings of the plan and their fixes
.. ----------------------------------------------------------------------------

=========================
Design review
=========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review of the plan followed. Each row
gives a case in which the plan failed, its severity, the fix now in the
specification, and the test or run that covers it. The column "Covered by"
names a testbench run (``test=NAME``), a model or a flow stage, and says
"open" where nothing has shown the fix yet.

.. table::

   === ============================================================ ======== ================================================================ ==========================================
   #   Failing case                                                 Severity Fix                                                              Covered by
   === ============================================================ ======== ================================================================ ==========================================
   1   A write 12 cycles after a read, with an operation every       high     Write-back in cycle 12, 11 cycles after the read, so reads fall   bank assertion, pipeline model,
       second cycle, lands on a bank in the cycle that a later                on odd and writes on even cycles                                  test=workload
       operation reads it
   2   Estimates accepted when a strobe arrives wait out the walk    high     ingress_tready falls after the strobe, accepted estimates are     message model, test=stale
       and are then dropped or applied in the wrong slot                      issued, and the walk starts when none is left
   3   Egress held back past the next strobe leaves the counter      high     Every strobe changes the counter, including an overrun, and the   test=backpressure
       one slot behind for good                                               walk carries the slot that its strobe closed
   4   core_rst_n alone resets the core's copies of the control      high     Either reset clears both halves of each crossing, and the        test=core_reset, test=ahb_reset
       word while the registers keep theirs, and a handshake caught           control word is sent again when either reset ends
       in reset is applied twice or lost
   5   A reset passed through a synchronizer leaves a port ready     high     Each handshake output is held by its own reset input directly     test=core_reset, test=ahb_reset
       for two cycles while the logic behind it is in reset
   6   R = -2^23, P = 2^23 rounds to a coefficient of exactly -1,    medium   D = max(P, B), with B within 0.25% above abs(R) and a margin of   test=limits, model
       and the bound max + min/2 shrinks ratios by up to 11.8%                2^-13, so rounding cannot reach one
   7   At two lanes the write-back falls in cycle 15                 medium   Two-lane write-back in cycle 14, on an even cycle                 open: the block is built at four lanes
   8   A read-back of an entry two cycles after its sounding         medium   A read-back passes the scoreboard compare and never writes        test=readback, pipeline model
       writes the old word back and erases the sounding
   9   A control change crosses at a cycle that the ports cannot     medium   Control is held in the core and applied at the end of the drain   test=control
       see, so no model can match bit for bit
   10  Twelve macros in twelve columns with six channels need        medium   Two stacks of two 256x64 macros give ten columns and five         floorplan check
       260.6 um against a 255.8 um core                                       channels, about 217 um
   11  An RVT tree with two levels of clock gates gives 410 to       medium   LVT clock cells, wires estimated on M5, one level of gates        open: clock tree stage
       450 ps of insertion against 380 ps
   12  The named registers alone come to about 8,300 flip-flops,     low      Flip-flop count and outline restated; the outline follows the    synthesis report
       so the outline was understated                                         synthesized area
   13  A zero coefficient at P = 0 keeps every entry sounded only    high     At P = 0 the coefficient is 0x7FFF + j0, which holds the state    test=limits
       every fourth slot at zero for ever                                     exactly; the sweep writes the same coefficient
   14  The update A + ((x - A) >>> 15) stalls far from x and         high     The shifted difference is rounded half up and k is limited to     test=limits, model
       truncates, so large k gives wrong coefficients                         0 to 8, where the dead band is below 2^7
   15  core_rst_n drives the handshake outputs but has no input      medium   core_rst_n has a 100 ps input budget, and the integration notes   sign-off timing (func mode)
       budget, so it can be left unconstrained                                ask for its launching register beside the block
   16  k or ENABLE changed at the strobe reaches estimates of the    medium   ENABLE and K take effect at the end of the drain and stay         test=control
       closing slot still in the skid buffer                                  pending across an overrun strobe
   17  HREADYOUT held low in reset breaks AHB-Lite, and a transfer   medium   HREADYOUT high and HRESP OKAY in reset; ahb_hresetn is the bus    test=ahb_reset
       addressed to the block during its own reset is lost                    HRESETn, shared with the master, which drives IDLE until it ends
   === ============================================================ ======== ================================================================ ==========================================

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
