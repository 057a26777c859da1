.. ----------------------------------------------------------------------------
.. r09_release.rst  Clean sign-off of both layouts, release 1.0
.. ----------------------------------------------------------------------------

==================================================
r09: clean sign-off of both layouts, release 1.0
==================================================

1. Run
======

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run on a clean
clone of commit 75c4cd24a4fd26453a16b00caf6d4fdf23155b9b (75c4cd2) with an
empty build folder. That commit is release 1.0, and its full hash is the
mark of the release. A tag ``v1.0`` on it is only a convenience, which a
clone may lack. The run rebuilt synthesis, the layout to GDS, the Vt-swap
ECO and the hand-off set, ran both sign-off configurations against the
release bars, their faults included, and then every own check of the target.
Both configurations passed with nothing open, all 20 faults were caught (14
before the ECO, 6 after it), and the 16 own checks passed. The figures of
runs/signoff.csv had been recorded with ``--record`` from a build of the
same commit's flow in the working build (at 8 threads, every check but the
faults), and the release run's figures matched them (``record``, 23 and 24
items). The excerpts below are from the release run.

::

   PASS  coverage     3 of 3 items passed, 122 s
   PASS  slack        36 of 36 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  ir           2 of 2 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 1092 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 136 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS srstrack: 30 passed; not applicable: frozen, antenna, rebuilt, levels

::

   PASS  slack        36 of 36 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  frozen       23 of 23 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 1078 s
   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 715 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS srstrack_eco: 31 passed; not applicable: antenna, rebuilt, levels

   setup/func/SS: 0.014232 ns (at least 0), crossbar.gen_lane_register[1].old_sample[2]$_DFF_P_/QN
                  to gen_lane[1].lane.power_high[17]$_DFFE_PP_/D
   hold/func/FF: 0.011971 ns (at least 0), gen_bank[3].bank.capture[46]$_DFF_P_/QN
                 to gen_bank[2].bank.capture[46]$_DFF_P_/SI
   drop/VDD: 1.4726 % (at most 2.5), 10.3 mV at gen_bank[1].bank.state_high.macro
   drop/VSS: 1.543 % (at most 2.5), 10.8 mV at gen_bank[1].bank.state_high.macro
   leakage_power_mw: 1.6637 (at most 1.69)
   die_area_um2: 39251 (at most 39260)

::

   step unit: PASS in 18 s (build/steps/unit.log)
   step bench-two-lanes: PASS in 1 s (build/steps/bench-two-lanes.log)
   step xcheck: PASS in 1 s (build/steps/xcheck.log)
   step check-floorplan: PASS in 1 s (build/steps/check-floorplan.log)
   step gated-share: PASS in 1 s (build/steps/gated-share.log)
   step scan-check: PASS in 3 s (build/steps/scan-check.log)
   step check-clock-tree: PASS in 4 s (build/steps/check-clock-tree.log)
   step route-check: PASS in 1 s (build/steps/route-check.log)
   step vt-mix: PASS in 1 s (build/steps/vt-mix.log)
   step equivalence: PASS in 31 s (build/steps/equivalence.log)
   step eco-vt-mix: PASS in 2 s (build/steps/eco-vt-mix.log)
   step eco-gated-share: PASS in 2 s (build/steps/eco-gated-share.log)
   step eco-clock-tree: PASS in 5 s (build/steps/eco-clock-tree.log)
   step idle-power: PASS in 307 s (build/steps/idle-power.log)
   step views-check: PASS in 3 s (build/steps/views-check.log)
   step handoff-timing: PASS in 7 s (build/steps/handoff-timing.log)
   16 passed, 0 failed

2. Changes since r08
====================

A clean ``make signoff`` of r08's commit failed ``drc`` and ``lvs`` of the
configuration before the ECO, because the target streamed only the ECO's
GDS. It now makes ``gds``, ``eco`` and ``handoff`` before the sign-off runs.
The other changes that reach the layout:

1. The outline is fixed at the die of 241.49 by 162.54 um that the frozen
   netlist gave at 62% (specification, section 7.1). The floorplan report
   gives 61.8% for the current netlist.
2. The egress store and the AHB read-back word select no longer read past
   their arrays, so the equivalence check runs without ``golden_x:
   dont_care``. A first version that selected zero at the unused index added
   2,334 cells. Repeating the last entry keeps a plain multiplexer: 60,857
   cells, against 61,286 at r08.
3. Sign-off loads the egress and AHB-Lite outputs with 10 fF, as the
   constraints do (specification, section 6.2). It had loaded every output
   with 5 fF.
4. Global placement starts with regions for the ingress and egress units
   (section 3).

3. Placement regions
====================

A placement without guidance spread the egress FIFO from x = 29 to 203 um,
with its output register 213 um from the egress pins, and left the ingress
registers and the issue logic about 150 um east of the ingress pins. Four
arrangements were placed and routed globally with ideal clocks (at 4 and 8
threads, in a scratch build), with each unit's cells given by their names or
the registers that their logic feeds.

.. table::

   ==================================== =========== =========== =========== ===========
   Figure                               No regions  Egress      Ingress and Every unit
                                                                egress      in order
   ==================================== =========== =========== =========== ===========
   worst slack, placement               +13.0 ps    +12.2 ps    +11.9 ps    +18.1 ps
   worst slack, global routing          -15.3 ps    -2.2 ps     -1.1 ps     -185.5 ps
   ingress inputs, placement            +59.4 ps    +58.0 ps    +125.7 ps   +145.7 ps
   egress outputs, placement            +33.5 ps    +64.6 ps    +55.5 ps    +39.2 ps
   ==================================== =========== =========== =========== ===========

The arrangement with every unit in data-flow order was also taken through
the flow in the main build: global routing read -294.5 ps, repair left
-242.9 ps and the router 2,187 markers, with demand up to 139% of the tracks
at (114, 73) um, where the crossbar, the estimate buffer and the bank
registers had all been pushed into the band under the macros. A region for
the ingress, scoreboard and sequencer in the west of that band cost 85 ps on
core_rst_n to ingress_tready. The flow keeps the ingress and egress regions,
which routed with the least loss and gave the ports their margin. The
specification, section 7.3, gives the unit table of this placement.

4. Figures
==========

The table compares the two configurations of this run. Slacks are
sign-off's, with extracted wires, in the functional mode. Slacks, leakage,
power, drop and cell area come from the ``report.json`` of each configuration
(``build/signoff/srstrack`` before the ECO, ``build/signoff/srstrack_eco``
after it), the slacks from its figures ``setup_slack_func_<corner>_ns`` and
``hold_slack_func_<corner>_ns`` and the drop from its ``ir`` items. The Vt
shares come from ``make vt-mix`` and ``make eco-vt-mix``. The cell leakage at
TT after the ECO is the figure ``cell_leakage_mw``, and before it the sum over
the standard cells of sign-off's ``power/instances.tsv``. The cell leakage at
SS comes from the ECO's report (``build/srstrack/eco/eco.rpt``).

.. table::

   ================================= ============== ==============
   Figure                            before the ECO after the ECO
   ================================= ============== ==============
   setup slack, SS                   +14.2 ps       +14.2 ps
   setup slack, TT                   +119.3 ps      +111.3 ps
   setup slack, FF                   +144.5 ps      +139.8 ps
   hold slack, SS                    +34.9 ps       +34.5 ps
   hold slack, TT                    +20.5 ps       +20.3 ps
   hold slack, FF                    +12.0 ps       +12.0 ps
   RVT, LVT and SLVT shares          54.5%, 24.0%,  63.0%, 25.3%,
                                     21.4%          11.7%
   leakage at TT (sign-off)          1.737 mW       1.664 mW
   cell leakage at TT (sign-off)     0.190 mW       0.117 mW
   cell leakage at SS (flow)         1.144 mW       0.791 mW
   power, full-load window, TT       111.9 mW       111.4 mW
   static IR drop, VDD and VSS       1.47%, 1.54%   1.47%, 1.54%
   cell area                         11,574 um2     11,574 um2
   ================================= ============== ==============

The Vt-swap ECO (the recovery) swapped 7,461 SLVT cells to LVT and then
6,520 cells to RVT, 13,981 swaps in all, with no cell moved and no wire
changed. Sign-off's ``frozen`` check found no other change against the final
DEF. The ECO keeps 20 ps of setup slack at SS and every hold slack at FF at
its start or 5 ps, so the worst setup at SS and the worst hold at FF did not
move. Setup at TT and FF, which the ECO does not look at, fell by 8.0 ps and
4.7 ps, and hold at SS by 0.4 ps. The cell leakage at TT fell
by 39%, and the block's leakage, which the SRAMs' fixed 1.547 mW dominates,
by 4.2%.

Clock insertion and skew were measured on the layout after the ECO with its
extracted wires (``make eco-clock-tree``): core_clk 270.5 ps and 47.6 ps at
SS, 165.1 ps and 26.1 ps at FF. After the clock tree stage, with estimated
wires, the skew read 30.6 ps at SS and 50.3 ps at FF. The specification,
section 8.1, explains the difference.

The pictures in doc/figures come from this run's layout (``make figures`` and
``make unit-figures``): ``layout.png`` the routed block, ``placed.png`` the
placed one with its macros and blockages, and ``units.png`` and
``units_large.png`` the placed cells coloured by unit.

.. image:: ../doc/figures/layout.png
   :alt: routed srstrack of run r09

5. Planted faults
=================

Each own check has at least one ``[[fault]]`` in the sign-off configuration
of the layout it reads. The release run planted each in a copy of the
project and its build, and each check failed with the text below.

.. table::

   ========================= ==================== =================================================
   Fault                     Check                Printed
   ========================= ==================== =================================================
   walk_without_reset        xcheck               XCHECK FAIL
   control_without_reset     xcheck               XCHECK FAIL
   truncated_advance         unit                 lane: UNIT FAIL
   fixed_sum_cycles          bench-two-lanes      test=workload: BENCH FAIL
   turned_macro              check-floorplan      only R0 and MY keep its pins upright on M4
   swapped_edge_pins         check-floorplan      is on the east edge, not the west edge
   ungated_flops (twice)     gated-share, eco-    FAIL: gated share below the limit
                             gated-share
   skipped_scan_flop         scan-check           15 passed, 1 failed
   slow_clock_root (twice)   check-clock-tree,    faults against 380.0 ps insertion
                             eco-clock-tree
   router_markers            route-check          FAIL: router_markers_signal 3
   hold_violation            route-check          FAIL: hold_wns_ff_ps -2.6 ps
   missing_hold_figure       route-check          FAIL: no figure hold_wns_ff_ps
   slvt_overuse              vt-mix               FAIL: Vt mix
   rvt_shortfall             eco-vt-mix           FAIL: Vt mix
   swapped_output_gate       equivalence          final: exit 1
   gates_held_open           idle-power           FAIL: idle power is
   dropped_abstract_pin      views-check          srstrack.lef lacks 1 ports of the netlist
   shifted_model_arc         handoff-timing       ingress_tvalid differs by -50.0 ps
   ========================= ==================== =================================================

Writing the faults found two weaknesses, fixed in this run's commit. The
route check passed when a report lacked a figure, because the failure was set
inside a command substitution. The reset check wrote CTRL before its reset
values could be seen, so a CTRL register left without reset passed. Three
remain and are listed here. Removing the reset of the sequencer's
``enable_active`` is not seen by the reset check, because that register loads
the control word at the end of every drain before a walk reads it. A gate
swapped deep in the logic left the equivalence check without an answer after
842 s (exit 2, a failure, but slow), so the fault swaps a gate in front of an
output. Holding only the four bank write gates open raised idle power from
7.1% to 13.3%, which the 15% limit still passes.

6. Not run or not judged
========================

The SRAMs have a typical view only, so their timing and power and the IR
drop are estimates. LVS traces the metal to the cells' pins, with no device
extracted. Sign-off's rtl check rests on 20,000 random cycles for 630 of
its 39,524 compare points, and the own equivalence check proves the final
netlist against the RTL with scan_en held low. The protocol models
(``make model``) were not run again, since the protocol did not change.

7. Correction of the TT and FF setup figures
============================================

The table of section 4 first gave setup slack at TT and FF that were too
high. Those figures were taken from the ``setup`` items of sign-off's slack
check, which cover paths that end at a register or clock gate inside the
block. Sign-off's setup figure
(``setup_slack_func_<corner>_ns``) is the worst of those and of the
``output_setup`` items, and at TT and FF the worst path runs from the input
core_rst_n to the output egress_tvalid. At SS a register path is the worst,
and every hold figure comes from a register path, so those figures were
right. The release run's own reports show both items of each corner:

::

   setup/func/TT: 0.1467 ns (at least 0), egress_tready to egress.port_valid$_SDFFE_PP0P_/D
   output_setup/func/TT: 0.11933 ns (at least 0), core_rst_n to egress_tvalid
   setup/func/FF: 0.18927 ns (at least 0), egress_tready to egress.head_gate.gate/ENA
   output_setup/func/FF: 0.14449 ns (at least 0), core_rst_n to egress_tvalid

The lines are from ``build/signoff/srstrack/report.json`` of the release
run. The configuration after the ECO reads the same way (``setup`` items
0.12669 and 0.17691 ns, ``output_setup`` items 0.11129 and 0.13984 ns). The
table now gives the figures of ``report.json``, as below. Nothing was run
again, and runs/signoff.csv, which records only the worst slacks of all
corners, is unchanged.

.. table::

   ===================== ================ ================ ================ ================
   Setup slack           Before the ECO,  Before the ECO,  After the ECO,   After the ECO,
                         first given      report.json      first given      report.json
   ===================== ================ ================ ================ ================
   TT                    +146.7 ps        +119.3 ps        +126.7 ps        +111.3 ps
   FF                    +189.3 ps        +144.5 ps        +176.9 ps        +139.8 ps
   ===================== ================ ================ ================ ================

The port-to-port path from core_rst_n is bounded by its budget of the
specification, section 6.2 (233 ps inside the block through egress_tvalid),
and it meets every corner. No limit applies to TT or FF setup beyond a slack
of zero, so no verdict changes.
