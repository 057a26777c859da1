.. ----------------------------------------------------------------------------
.. r05_signoff.rst  Whole sign-off run on the committed flow
.. ----------------------------------------------------------------------------

==============================================
r05: whole sign-off run on the committed flow
==============================================

The block was rebuilt to GDS from commit fc4a182 with 8 threads
(``make finish``) and the whole sign-off was run on it with ``--record``,
which wrote runs/signoff.csv. The configuration now listed the crossings, the
ignored port bits and the 27 bump feed points. Every check of substance passed
but the static IR drop.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  bench        15 of 15 items passed, 100 s
   PASS  crossings    9 of 9 items passed, 112 s
   PASS  electrical   13 of 13 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  corners      11 of 11 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  macros       11 of 11 items passed, 442 s
   PASS  power        4 of 4 items passed, 600 s
   PASS  equiv        6 of 6 items passed, 602 s
   FAIL  ir           0 of 2 items passed, 783 s
           fail drop/VDD: 44.454 % (at most 2.5), 311 mV at gen_bank[1].bank.state_high.macro (63.832, 97.056)
           fail drop/VSS: 50.129 % (at most 2.5), 351 mV at gen_bank[1].bank.state_high.macro (63.832, 96.672)
   PASS  constrained  19 of 19 items passed, 836 s
   PASS  exceptions   3 of 3 items passed, 836 s
   PASS  clocks       16 of 16 items passed, 836 s
   PASS  sdc          21 of 21 items passed, 836 s
   PASS  gatesim      22 of 22 items passed, 838 s
   PASS  routing      6 of 6 items passed, 886 s
   PASS  rtl          7 of 7 items passed, 971 s
   FAIL  drc          3 of 4 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 1094 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL srstrack (not signed off): 26 passed; failed: ir, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

The drc and record checks failed only on rows of the pending list that no
longer failed, and both rows are removed. The record was being written. The M4
spacing markers of r04 came from the GDS merge, which drew the SRAMs' LEF pins
into their cells: the fakeram LEF puts each M4 pin 24 nm from a supply strap,
against the 40 nm of M4.S.2, and metal in the cell made sign-off check the
SRAM as drawn. The GDS of r05 was streamed with the pins left out (the change
was in the working tree when the run was built, and was committed after it
in commit 5d30636), and the same 85 windows gave
no M4.S.2 marker.

.. table::

   ================================ ==================
   Figure                           Value
   ================================ ==================
   setup slack                      +20.3 ps
   hold slack                       +10.3 ps
   clock latency (mean, SS)         244 ps
   clock skew (sign-off's figure)   41.5 ps
   port skew                        12.4 ps
   clock slew at the typical corner 30.0 ps
   power over the full-load window  111.0 mW (68.7 mW in the SRAMs)
   leakage                          1.77 mW
   cell area                        11,497 um2
   utilization                      68.3%
   static IR drop                   44.5% VDD, 50.1% VSS
   ================================ ==================

Cause of the drop, as far as it was read. Fed over the whole M9 straps (r04),
the same grid dropped 1.46%. Fed at one point a bump, the worst spot is the
upper 256x64 macro of the stack of banks 0 and 1, 311 mV below the supply at
about 1.7 mA, so its current meets about 180 ohm. The M8 straps are 0.288 um
wide, so that their vias pass between the rails of the other net, and the
macro's supply reaches a fed M9 strap either through its own stacked vias or
along those thin M8 straps. The drop is not the macro's alone: standard cells
at (64.6, 72.1) um, just below the macro row, sit 248 mV low, and the average
drop on VDD is 45.6 mV (ir/VDD.log of the run). So the grid between the feed
points and the rails is too weak as a whole when fed at points, and the
widths and vias of the M8 and M9 straps come first. The drop stays pending
with its figure. Widening the M8 straps, feeding each bump over
the straps under its pad, or giving the macro columns straps of their own are
the candidates for the next run.

Power and drop rest on the SRAMs' estimated power (2.0 and 1.2 mW) and their
typical-only views, so they are estimates. The deck ran on 85 of the die's 425
windows. The rtl check rests on 20,000 random cycles for 624 of its 39,524
points (the coefficient and lane outputs), and the rest is proved.
