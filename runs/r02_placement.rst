.. ----------------------------------------------------------------------------
.. r02_placement.rst  First full-size placement
.. ----------------------------------------------------------------------------

===========================================
r02: first placement at full size
===========================================

The whole RTL at commit e462763 (coefficient still at seven cycles) was
synthesized, floorplanned and placed with 8 threads by ``make place``.

.. table::

   ===================================== =====================
   Figure                                Value
   ===================================== =====================
   synthesized cells                     63,643
   flip-flops                            13,130
   clock gates                           394
   synthesized cell area                 9,678 um2
   macro area                            14,045 um2
   core                                  239.5 x 159.6 um
   starting utilization                  62.1%
   placed cells (taps excluded)          70,637
   placed cell area                      11,315 um2
   utilization after placement           66.3%
   setup WNS, TNS (ideal clocks)         +2.2 ps, 0
   SLVT share                            27.0% (limit 28%)
   scan chains                           15 of 844 to 845, 1 of 457 (ahb_hclk)
   ===================================== =====================

Earlier trials on RTL of the same day missed by up to 196 ps in the coefficient
unit and 79 ps in the lane multipliers. Timing repair then reached the period
only with SLVT cells, and the SLVT cap (flow/lib/vt.tcl) moved 4,158 cells back
to LVT to keep the share under 28%. The worst paths after placement were
these:

::

   scoreboard.slot_index[6][2]                -> gen_bank[0].bank.write_word[127]        +2.2
   coefficient.offset_q_10[2]                 -> coefficient.out_coef[0]                 +2.7
   coefficient.larger_5[1]                    -> coefficient.rising_6[4]                 +2.8
   coefficient.larger_5[2]                    -> coefficient.bound_candidate[3][23]      +3.7
   crossbar.gen_lane_register[1].stored_coef. -> gen_lane[1].lane.advance_q_high[18]     +4.8

The block meets the placement target (within 5% of the period), but with
27% SLVT and a few picoseconds of slack the Vt swap would have nothing to work
with. The nine-cycle coefficient of r01 follows. The count came in under the
plan of about 80,000 cells: the lanes took about 6,800 cells each against
13,000 planned. The plan's size is corrected to the measured one and is not
padded.

Not run: the clock tree, routing and hold, which later runs cover.
