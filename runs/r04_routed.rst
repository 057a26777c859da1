.. ----------------------------------------------------------------------------
.. r04_routed.rst  First routed layout and first whole sign-off run
.. ----------------------------------------------------------------------------

==================================================
r04: first routed layout and whole sign-off run
==================================================

The flow was taken from the placed database of r03 through the clock tree,
routing and the final layout to GDS (commit 5000047, 6 threads for the trials
and 8 for the final build). Eight trials decided the clock tree and the
routing settings.

.. table::

   === ============================================== ========== ======= ======= ======== ======= ===========
   #   Change                                         Reached    WNS SS  TNS SS  Hold FF  Router  Cell area
                                                                 (ps)    (ps)    (ps)     markers (um2)
   === ============================================== ========== ======= ======= ======== ======= ===========
   1   SRAM clock pins hung on the nearest leaf       tree       -22.0   -141    +9.6     .       13,005
   2   tree builder balances the SRAM pins            tree       -2.1    -2.1    +10.0    .       12,562
   3   clock gates' SE on scan_en                     routing    -53.6   -2,196  -8.3     2       12,498
   4   high effort, repair at global route and after  routing    +2.5    0       +2.4     4       12,925
   5   stopped: new RTL and floorplan fixes           .          .       .       .        .       .
   6   floorplan fixes, fill cells of every flavour   GDS        +13.3   0       +5.1     0       11,525
   7   buffers at the AHB-Lite inputs                 GDS        +13.4   0       +10.3    0       11,585
   8   RVT leaf buffers for early SRAM clock pins     GDS        +13.3   0       +10.3    0       11,585
   === ============================================== ========== ======= ======= ======== ======= ===========

Hanging the SRAM clock pins on the nearest leaf (trial 1) let them arrive at
427 ps, 166 ps of skew, so the tree builder balances them with the flops
instead. Trial 3 had 2,444 further markers from the grid. Where an M8 strap
lay on a rail of its own net under an M9 strap, the rail's via stack and the
strap's array put V8 cuts on the same spot, so the smaller array is now
removed. Two stacked SRAMs that abutted left the upper one's rd_out[0] 48 nm
above the lower one's obstruction, which the router shorted to VSS, so
stacked macros keep ten M4 tracks apart. The first sign-off of the layout
found 31 AHB-Lite inputs driving logic with no buffer, and the tree stage now
buffers the ports. After routing the SRAM clock pins arrived up to 22 ps
before the earliest flop, 64.3 ps of skew at SS; seven leaf buffers of those
SRAMs became their RVT twins, which share the layout and need no new wires.

The clock tree of the final build, from the flow's own measurement at every
flop and SRAM clock pin:

.. table::

   ========= ======= ======================= =====================
   Clock     Corner  Insertion at the tree   Routed, extracted
   ========= ======= ======================= =====================
   core_clk  SS      287.8 ps, skew 29.5     292.4 ps, skew 56.3
   core_clk  FF      198.2 ps, skew 48.9     174.1 ps, skew 28.4
   ahb_hclk  SS      157.2 ps, skew 6.1      149.2 ps, skew 5.2
   ahb_hclk  FF      89.1 ps, skew 6.0       85.9 ps, skew 5.1
   ========= ======= ======================= =====================

The first whole sign-off run, on trial 7, failed only where the configuration
was not yet written and in two checks of substance. These lines are from its
report:

::

   OPEN  structure    4 of 6 items passed
           fail constant_output: 12 constant outputs not listed ... egress_tdata[244] ...
           fail unread_input: 67 unread inputs not listed ... ahb_htrans[0], ahb_hwdata[10] ...
   OPEN  crossings    1 of 2 items passed
           fail unlisted/func: 400 crossings with no [[crossing]] entry ...
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (115.63, 76.43) ...
           note: the deck ran on 85 of the die's 425 windows
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   figures: power_mw=99.425 ir_drop_pct=1.463 setup_slack_ns=0.02031 hold_slack_ns=0.010282

Every other check passed, among them slack, clocks, electrical, routing, grid,
macros, power, ir, lvs, equiv, rtl and gatesim. The ignored bits and the
crossings are now listed in the configuration with their reasons. The M4
markers lie at the pin edges of three SRAM columns and are pending. IR drop
in that run was fed over the M9 pin shapes, not the bump points, which the
configuration now names.

Not done in r04: hold repair used about 9,300 buffers, and the cell area grew
11% over placement. The die centre is not the first branch of the tree, which
starts below the macro row at (120.5, 49.1) um.
