.. ----------------------------------------------------------------------------
.. r06_power_grid.rst  Power grid for point feeds
.. ----------------------------------------------------------------------------

==================================
r06: power grid for point feeds
==================================

Run r05 passed every check of substance but the static IR drop, which read
44.5% on VDD and 50.1% on VSS with the 27 bump feed points. The current files
of that run's solver showed the cause. Over the macro row the grid had no M8
at all, since pdngen cut the rails' M8 straps around the macros, so each
macro column was fed only along its M9 straps from below the row, up to 88 um
away. One such strap carried 8.8 mA over a single 90 um segment, which alone
gave about 200 mV. Below the row the M8 straps covered 5% of the area for
each net. Two further faults came out on the way. Where two macros abut,
their pdngen halos overlapped and kept the stacks off the half of each macro
next to its neighbour, so most macros were joined to two of their four
straps. A bump that fell on a strap over a channel fed nothing, because no
via joined that strap between the rows below and the top of the die.

The grid was rebuilt as section 7.5 of the plan gives it. M9 straps stand
every 2.7 um, each with stacks. M8 has a 0.22 um strap above every rail, and
over the macro row a 0.34 um strap on every macro supply pin, which needs
every macro on one 0.768 um phase of its pins (the stacked pair moved to
1.008 um apart). Every band crossing with an M9 strap of its net has a V8
array of 3 by 13 cuts. The macro grid has no halo across rows, and the rows
beside the macro row were removed, after a first rebuilt layout showed its
worst drop (2.9%) at a clock buffer in the row's north-west corner.

The layout was rebuilt from synthesis to GDS with 8 threads from commit
69f0b09, and ``signoff run --only power,ir`` was
run on it. The rest of the sign-off was not run on this layout here.

::

   PASS  power        4 of 4 items passed, 283 s
   FAIL  ir           2 of 3 items passed, 441 s
           fail pending/*: nothing fails under the pending row srstrack:ir: remove the row

   drop/VDD: 1.4787 % (at most 2.5), 10.4 mV at gen_bank[1].bank.state_high.macro (63.832, 96)
   drop/VSS: 1.651 % (at most 2.5), 11.6 mV at clkbuf_leaf_34_core_clk (78.516, 72.36)

The only failing item was the pending row itself, which is removed.

.. table::

   ============================== ================ ================
   Figure                         r05              r06
   ============================== ================ ================
   IR drop, VDD                   44.5%            1.48%
   IR drop, VSS                   50.1%            1.65%
   power, full-load window        111.0 mW         110.7 mW
   setup slack, SS (flow)         +13.3 ps         +12.9 ps
   hold slack, FF (flow)          +10.3 ps         +3.8 ps
   global-route overflow          0                0
   router markers                 0                0
   cell area                      11,585 um2       11,592 um2
   ============================== ================ ================

The slack figures are the flow's own, not sign-off's. Hold at FF fell to
3.8 ps in the flow's report, within the margin that the flow repairs to but
with little to spare, and it is judged again by the next whole sign-off run.
The macros' power in the analysis is their Liberty power with the
specification's estimates added to it, about 5.8 mW for a 256x128 macro
against the 2.0 mW that the specification takes, so the drop figures are
pessimistic for the SRAMs.
