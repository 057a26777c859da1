.. ----------------------------------------------------------------------------
.. r10_release_1_1.rst  SRAM clock gate ECO, release 1.1
.. ----------------------------------------------------------------------------

==============================================
r10: SRAM clock gate ECO, release 1.1
==============================================

1. Run
======

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run on a clean
clone of commit fa3bc77881c37a49b3cc4255fd9f70a57d71f3d7 (fa3bc77) with an empty build folder. That commit is
release 1.1, and its full hash is the mark of the release. The run rebuilt
synthesis, the layout to GDS, the Vt-swap ECO, the patched RTL and its
synthesis, the SRAM clock gate ECO and the hand-off set, ran the three
sign-off configurations against the release bars, their faults included,
and then every own check of the target. All three configurations gave ``SIGNOFF PASS`` with nothing open:
``srstrack`` 30 passed (14 faults caught), ``srstrack_eco`` 31 passed (4
faults caught) and ``srstrack_sram_gate`` 31 passed (11 faults caught), each
record within 2% of runs/signoff.csv. All 25 own checks of ``make signoff`` passed (1,070 s), and the run
ended with exit 0. Release 1.1 is signed off. The idle figures of the table
were first taken on the working build of the same flow, and this run's
``sram-gate-idle-power`` gave the same 5.8% and 7.5%.

The figures of ``srstrack_sram_gate`` in runs/signoff.csv had been recorded
with ``--record`` from the working build of commit 00228ed, whose layout
flow is the same (every check but the faults, 29 passed; the faults, run
apart, caught 11 of 11). The release run compared its figures with them.

2. Cause
========

Release 1.0 met the idle target for the standard cells (6.8%) but drew
55.4% of its full-load power at idle with the SRAMs counted, because the
SRAM view charges 1.345 pJ on every clock edge, enabled or not. Release 1.1
clocks each macro only in the cycles that access it, and in scan shift.

3. What was tried and what was kept
===================================

Each form below was built on the routed layout after the Vt-swap ECO,
routed and extracted, and judged by the arrival of each macro's clock pin
at FF against release 1.0 (budget +5 ps).

.. table::

   ================================================ =============================================
   Form                                             Macro edge at FF against release 1.0
   ================================================ =============================================
   ICGx8DC_ASAP7_75t_L in place of the leaf buffer  no free place within 20 um of 2 leaves; the
                                                    others 15 to 25 um away, +8 to +41 ps
   ICGx8DC_ASAP7_75t_SL, the same                   +6 to +39 ps
   ICGx5_ASAP7_75t_SL in place of the leaf buffer   +4 to +20 ps
   ICGx5_ASAP7_75t_SL before the leaf, fed from     +15 to +29 ps at three macros: the trunk
   the trunk, all its nets routed anew              routed anew came out up to 22 ps slower
   the same, trunks and enables keeping their       -2.8 to +7.3 ps; one leaf buffer then took
   wires                                            a faster flavour (+3.5 ps), kept
   ================================================ =============================================

The wide ICGx8DC cells carry long M2 straps, and the band at the foot of the
macros is full of hold buffers, so no place near a leaf was free of cells
and wires. ICGx5 is as wide as the leaf buffer, but in place of it its weaker
drive slowed the edge on the 90 um wire up the channel. Fed from the trunk
and placed beside the upper buffer, its delay stands in for that buffer's,
and the leaf buffer keeps its wire.

The first sign-off of the kept form (working build) failed three items.
The gates, clocked about 120 ps before their macros at SS, missed the
enable's setup at three gates by up to 35 ps, and four enable pins broke the
0.32 ns slew limit, since each enable comes from a NAND2x1 beside the macro
pins. A BUFx4 in SLVT beside each enable driver and the driver's SLVT twin
cured both. Three nets routed anew around the gates then gave a slew of
0.338 ns and a setup miss of 0.4 ps (sign-off) on paths whose clocks the
trunk joins had moved, and the ECO's repair step gave six cells a faster
flavour of the same layout (worst setup +8.0 ps on the flow's parasitics,
+12.1 ps at sign-off). The frozen check named the ECO's enable drivers and
its added buffers as listed changes that did not occur, and the generated
table was trimmed to the changes that occur.

4. Sign-off
===========

The release run's lines of the three configurations are below, with the
worst setup and hold paths, the drop and the goals of the release 1.1
configuration.

::

   PASS  slack        36 of 36 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  ir           2 of 2 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1117 s
   PASS  mutants      2 of 2 items passed, 1160 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 80 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS srstrack: 30 passed; not applicable: frozen, antenna, rebuilt, levels

::

   PASS  slack        36 of 36 items passed, 213 s
   PASS  frozen       23 of 23 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 356 s
   PASS  ir           2 of 2 items passed, 871 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 1101 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 872 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS srstrack_eco: 31 passed; not applicable: antenna, rebuilt, levels

::

   PASS  slack        36 of 36 items passed, 272 s
   PASS  frozen       23 of 23 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 393 s
   PASS  ir           2 of 2 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1220 s
   PASS  mutants      2 of 2 items passed, 1268 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 836 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS srstrack_sram_gate: 31 passed; not applicable: antenna, rebuilt, levels

   setup/func/SS: 0.012083 ns (at least 0), crossbar.gen_lane_register[1].old_sample[2]$_DFF_P_/QN to gen_lane[1].lane.power_high[17]$_DFFE_PP_/D
   hold/func/FF: 0.010817 ns (at least 0), gen_bank[2].bank.write_word[117]$_SDFF_PP0_/QN to gen_bank[3].bank.write_word[142]$_SDFF_PP0_/SI
   drop/VDD: 1.108 % (at most 2.5), 7.76 mV at clkbuf_0__014135_ (101.358, 14.31)
   drop/VSS: 1.2741 % (at most 2.5), 8.92 mV at clkbuf_leaf_47_core_clk (120.204, 32.4)
   bench_walk_cycles: 2079 (at most 2080)
   bench_ingress_cycles: 2046 (at most 2080)
   die_area_um2: 39251 (at most 39260)
   leakage_power_mw: 1.6646 (at most 1.69)
   power_mw: 74.469 (at most 111.4)
   macro_power_mw: 32.451 (at most 69)


5. Before and after
===================

The table compares release 1.0 (run r09, the layout after the Vt-swap ECO)
with release 1.1 (this run, the layout after the SRAM clock gate ECO).
Sign-off's figures come from each configuration's report.json, idle power
from ``make idle-power`` and ``make sram-gate-idle-power``, and the clock
figures from ``make eco-clock-tree`` and ``make sram-gate-clock-tree``.

.. table::

   ============================================= ========================== ==========================
   Figure                                        Release 1.0 (r09)          Release 1.1 (r10)
   ============================================= ========================== ==========================
   idle, standard cells (idle window)            2.93 mW                    2.47 mW
   full load, standard cells (load window)       43.11 mW                   42.80 mW
   idle, SRAMs                                   47.08 mW                   1.55 mW (leakage)
   full load, SRAMs                              47.17 mW                   11.06 mW
   idle against full load, standard cells        6.8%                       5.8%
   idle against full load, with the SRAMs        55.4%                      7.5%
   macro clock edges in the idle window          every cycle, 12 macros     none
   power, sign-off's workload                    111.4 mW                   74.5 mW
   macro power, sign-off's workload              69.0 mW                    32.5 mW
   cells added, removed, resized                 (start layout)             24, 5, 14
   nets routed again                             (start layout)             110
   setup slack SS, TT, FF                        +14.2, +111.3, +139.8 ps   +12.1, +111.3, +139.8 ps
   hold slack SS, TT, FF                         +34.5, +20.3, +12.0 ps     +34.5, +20.3, +10.8 ps
   insertion, core_clk, SS and FF                270.5, 165.1 ps            273.8, 166.6 ps
   skew, core_clk, SS and FF                     47.6, 26.1 ps              52.9, 27.7 ps
   static drop VDD, VSS                          1.47%, 1.54%               1.11%, 1.27%
   leakage at TT, all and cells                  1.664, 0.117 mW            1.665, 0.118 mW
   RVT, SLVT share of cells                      63.0%, 11.7%               63.0%, 11.7%
   gated flip-flops                              97.9%                      97.9%
   cell area                                     11,574 um2                 11,579 um2
   ============================================= ========================== ==========================

Each macro pin's clock arrival before and after the ECO is listed below
(``make sram-gate-arrivals``, ps, extracted wires).

::

   macro                                    SS before  SS after  change FF before  FF after  change  driver after
   gen_bank[0].bank.accumulator.macro           228.7     221.8    -6.9     148.5     145.7    -2.8  BUFx16f_ASAP7_75t_R
   gen_bank[0].bank.state_high.macro            235.7     234.1    -1.6     148.9     152.1    +3.2  BUFx16f_ASAP7_75t_R
   gen_bank[0].bank.state_low.macro             224.6     220.8    -3.8     144.2     146.9    +2.7  BUFx16f_ASAP7_75t_SL
   gen_bank[1].bank.accumulator.macro           235.7     228.7    -7.0     146.0     145.6    -0.4  BUFx16f_ASAP7_75t_R
   gen_bank[1].bank.state_high.macro            242.4     237.1    -5.3     148.1     149.3    +1.2  BUFx16f_ASAP7_75t_L
   gen_bank[1].bank.state_low.macro             234.7     229.7    -5.0     145.1     145.7    +0.6  BUFx16f_ASAP7_75t_R
   gen_bank[2].bank.accumulator.macro           227.5     225.0    -2.5     144.3     144.8    +0.5  BUFx16f_ASAP7_75t_R
   gen_bank[2].bank.state_high.macro            245.9     242.4    -3.5     150.8     150.8    +0.0  BUFx16f_ASAP7_75t_L
   gen_bank[2].bank.state_low.macro             232.4     234.6    +2.2     150.7     154.2    +3.5  BUFx16f_ASAP7_75t_R
   gen_bank[3].bank.accumulator.macro           222.9     223.1    +0.2     145.1     148.2    +3.1  BUFx16f_ASAP7_75t_R
   gen_bank[3].bank.state_high.macro            232.2     230.8    -1.4     151.0     151.1    +0.1  BUFx16f_ASAP7_75t_R
   gen_bank[3].bank.state_low.macro             223.1     224.2    +1.1     145.0     148.7    +3.7  BUFx16f_ASAP7_75t_R
   every macro clock pin within 5.0 ps later at FF

6. Not checked or not met
=========================

- The ECO adds no hold buffers and has no branch that would. The hold step
  fails on a miss at a macro pin, and none occurred (+18.2 ps at FF in both
  modes).
- The netlist runs of the own checks use the project's behavioural model of
  the ICGx5 cells, not the kit's.
- Fifty-two nets were routed again only because the new cells' pins lie on
  their wires, and three of them needed the repair step's flavour changes.
- SRAM power, timing and drop rest on the kit's typical-only SRAM view and
  the specification's estimates.
- The Vt mix and the gated share of the release 1.1 layout were not among
  the own checks of this run. make sram-gate-vt-mix and
  sram-gate-gated-share were added after it (commit aeaf858) and run by
  hand on this run's layout: RVT 63.0%, LVT 25.3%, SLVT 11.7% of 76,978
  cells, and 12,335 of 12,599 flip-flops gated (97.9%). Their faults were
  seen to fail on planted copies of that layout, but not yet by sign-off.
- The Vt mix and gated share checks of release 1.1 were not in this run's
  own checks, as said above.
