.. ----------------------------------------------------------------------------
.. r03_placement_coefficient.rst  Placement with the nine-cycle coefficient
.. ----------------------------------------------------------------------------

================================================
r03: placement with the nine-cycle coefficient
================================================

Two changes followed r02. The coefficient unit took nine cycles with a
carry-save divider (commit d9ba6ee), and the floorplan tied the test enable of
every clock gate to scan_en (commit 2a2f445). Synthesis had tied the SE pin of
its 333 inferred gates low, and the scan shift simulation found that 15 of the
16 chains could not shift. The block was synthesized, floorplanned and placed
with 8 threads.

.. table::

   ===================================== ================ ================
   Figure                                r02              r03
   ===================================== ================ ================
   synthesized cells                     63,643           61,286
   flip-flops                            13,130           12,599
   clock gates                           394              361
   synthesized cell area                 9,678 um2        9,202 um2
   core                                  239.5 x 159.6    237.2 x 158.2
   placed cells (taps excluded)          70,637           65,059
   utilization after placement           66.3%            65.3%
   setup WNS, TNS (ideal clocks)         +2.2 ps, 0       +12.6 ps, 0
   SLVT share                            27.0%            20.3%
   flip-flops behind a clock gate        .                97.9%
   scan chains passing the shift test    .                16 of 16
   ===================================== ================ ================

The coefficient paths left the top of the list. The worst paths now start at
the lane registers of the crossbar and end in the first multiplier stage:

::

   crossbar.gen_lane_register[0].advance   -> gen_lane[0].lane.advance_q_high[17]      +12.6
   crossbar.gen_lane_register[3].advance   -> gen_lane[3].lane.advance_i_high[20]      +12.9
   coefficient.smaller_5[23]               -> coefficient.projection_step_6[6][37]     +13.1
   crossbar.gen_lane_register[2].old_sample -> gen_lane[2].lane.corr_q_low[17]         +13.2

The advance select fans out to every partial product of its lane, and it is
the next candidate for a duplicated register if the clock tree or the Vt swap
takes the slack.

Not run in r03: the clock tree and routing (a trial of these on the r02
netlist is in progress).
