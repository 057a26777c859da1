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
16 chains could not shift. The figures come from the test command on a clean
clone of commit 7d9e10d, with 8 threads.

.. table::

   ===================================== ================ ================
   Figure                                r02              r03
   ===================================== ================ ================
   synthesized cells                     63,643           61,286
   flip-flops                            13,130           12,599
   clock gates                           394              361
   synthesized cell area                 9,678 um2        9,202 um2
   core                                  239.5 x 159.6    237.2 x 158.2
   placed cells (taps excluded)          70,637           65,834
   utilization after placement           66.3%            65.6%
   setup WNS, TNS (ideal clocks)         +2.2 ps, 0       +6.6 ps, 0
   SLVT share                            27.0%            24.5%
   flip-flops behind a clock gate        .                97.9%
   scan chains passing the shift test    .                16 of 16
   ===================================== ================ ================

The coefficient paths left the top of the list. The worst paths now start at
the lane registers of the crossbar and end in the first multiplier stage:

::

   crossbar.gen_lane_register[1].old_sample[7] -> gen_lane[1].lane.power_high[15]       +6.6
   crossbar.gen_lane_register[0].advance       -> gen_lane[0].lane.advance_i_low[13]    +8.5
   crossbar.gen_lane_register[0].advance       -> gen_lane[0].lane.advance_i_low[22]    +12.6
   crossbar.gen_lane_register[3].advance       -> gen_lane[3].lane.advance_q_high[17]   +12.7

A placement of the same RTL with a trial floorplan change (a gap between the
stacked macros, which is not in this commit) gave +12.6 ps with 20.3% SLVT, so
the last few picoseconds move with the placement.

The scan check failed once in this run. Its chain tracer followed only cells
named INV or BUF, and repair had put a CKINVDCx20 on chain 4, so the tracer
stopped after 407 flops. The tracer now follows clock inverters too, and all
16 chains pass on this placement.
The advance select fans out to every partial product of its lane, and it is
the next candidate for a duplicated register if the clock tree or the Vt swap
takes the slack.

Not run in r03: the clock tree and routing (a trial of these on the r02
netlist is in progress).
