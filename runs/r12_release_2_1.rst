.. ----------------------------------------------------------------------------
.. r12_release_2_1.rst  Scan crossing, head buffer and spares, release 2.1
.. ----------------------------------------------------------------------------

=======================================================
r12: scan crossing, head buffer and spares, release 2.1
=======================================================

1. Run
======

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run on a clean
clone of commit e4c6282231590d0cfe2c61abe6234f00e059847a (e4c6282) with an
empty build folder. It rebuilt synthesis of the release 2.1 RTL, the layout to GDS, the Vt-swap ECO and the
hand-off set, ran both sign-off configurations against the release bars,
their faults included, and then every own check of ``make signoff``.

Both configurations gave ``SIGNOFF FAIL``, and only on the tool rows of
signoff/pending (section 3): ``srstrack`` passed 26 checks, its 21 faults
caught, with gatesim, power, ir and the record's power figure failed;
``srstrack_eco`` passed 26 checks, its 13 faults caught, with gatesim,
power, ir, the four power goals and the record's power figures failed.
Every other figure lay within 2% of runs/signoff.csv. All 27 own checks of
``make signoff`` passed (2,080 s), the three stand-ins included. The run
ended with exit 2 after 130 minutes, because sign-off failed. Release 2.1
is not signed off. It became the hand-off once the fault was traced to the
simulator (section 8), and release 2.0 stays the last signed-off release.

The working build of commit bbdefd5, whose flow is the same, gave the
figures of runs/signoff.csv (``--record``, every check but coverage,
mutants, gatesim, equiv, rtl, power, ir, drc, lvs and faults). Its final DEF
has the same checksum as the release run's, since the flow repeats exactly
at 8 threads. A CI run of commit 9753636 on a clean clone with an empty home
folder passed 28 of 28 steps in 1,850 s, over the 30-minute aim,
while it shared the machine with this run's own checks.

2. Cause
========

Release 2.0 (run r11) is signed off, but its hand-off set had four faults
for a chip team (specification, section 12). Chain 15 crossed from core_clk
into ahb_hclk with no lockup latch and no timing of that crossing. A stock
OpenSTA drops the rising edge of a clock gate whose enable or test enable it
knows to be high, which left the 495 always-on registers unclocked in
functional mode and every core_clk sink without a rising edge in shift. Both
constraint files sourced the sign-off command's helper, so they could not be
read on the chip team's machine. The layout had no spare cells for a
metal-only change. Release 2.1 heads the always-on branch with a clock
buffer, holds scan enable on the scan flip-flops' SE pins in shift, inserts
a lockup latch where chain 15 changes clock, writes standalone constraints
into the hand-off set and places 120 spare clusters. No function changes.

3. What was built and what was tried
====================================

The RTL change is one instance: ``always_on_head`` (module
``clock_buffer``, a BUFx3_ASAP7_75t_L of 20.0 ps at SS against 19.9 ps for
the root ICGx2) replaces the twin gate. The locked bench, the equivalence
check and sign-off's rtl check pass on it.

On the working build the routed skew over both branches first read 60.2 ps
at SS, from the early SRAMs' clock gates, which the tree had left on
LVT ICGx5 cells after their leaves were moved to RVT. Those gates now take
the RVT twin as well, which gave 49.8 ps.

Sign-off's gatesim then failed every run on the synthesized and final
netlists, with an ERROR response to the first AHB-Lite access. A monitor
bound into the simulated netlist showed the AHB-Lite size and alignment
decode holding size_error at 1 while its inputs read ahb_hsize 010 and
ahb_haddr[1:0] 00. The model that sign-off's simulator (Verilator 5.046)
generates computes that decode, whose inputs are only bench-driven ports,
in its settling code alone, so the decode keeps its value from time zero.
The same runs pass in the project's simulator on all three netlists. The
power and ir checks take their activity from the same simulation, so all
three stand as tool rows in signoff/pending, with own checks in their place:
``make netlist-bench``, ``make power-load`` and ``make static-drop``.
Section 8 traces the structure that brings the fault on.

The first fault run of ``srstrack_eco`` on the working build caught 10 of
11 faults. The Vt-swap fault's build stopped on a dont_touch SRAM clock
gate, and the fault now leaves dont_touch cells as they are.

4. Sign-off
===========

The release run's lines of both configurations are below, with the worst
setup and hold paths in both modes.

::

   PASS  lvs          7 of 7 items passed, 367 s
   PASS  slack        36 of 36 items passed, 472 s
   FAIL  gatesim      0 of 24 items passed, 962 s
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       21 of 21 items passed, 347 s
   FAIL  record       21 of 22 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw [open: tool: ...]
   SIGNOFF FAIL srstrack (not signed off): 26 passed; failed: gatesim, power, ir, record; not applicable: frozen, antenna, rebuilt, levels

::

   PASS  frozen       23 of 23 items passed, 326 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 462 s
   FAIL  gatesim      0 of 24 items passed, 874 s
           fail synth/test=backpressure,seed=2: fails from seed1, seed2, seed3, ones: BENCH FAIL: write of 00000021 to 000 got ERROR (core cycle 39, 28.370 ns) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  mutants      2 of 2 items passed, 1314 s
   PASS  faults       13 of 13 items passed, 1261 s
   FAIL  record       21 of 22 items passed, 0 s
   SIGNOFF FAIL srstrack_eco (not signed off): 26 passed; failed: gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, levels

   setup/func/SS: 0.015397 ns (at least 0), crossbar.gen_lane_register[2].old_sample[14]$_DFF_P_/QN to gen_lane[2].lane.advance_i_low[22]$_DFFE_PP_/D
   hold/func/FF: 0.007648 ns (at least 0), ingress.estimate_samples[136]$_DFF_P_/QN to gen_bank[2].bank.write_word[22]$_SDFF_PP0_/SI
   setup/shift/SS: 2.1651 ns (at least 0), scan_lockup_15/Q to cdc.control_pending$_SDFF_PP1_/SI
   setup/shift/FF: 2.2847 ns (at least 0), scan_lockup_15/Q to cdc.control_pending$_SDFF_PP1_/SI
   hold/shift/FF: 0.007648 ns (at least 0), ingress.estimate_samples[136]$_DFF_P_/QN to gen_bank[2].bank.write_word[22]$_SDFF_PP0_/SI

5. Scan crossing, stock timer and spares
========================================

Sign-off times every scan path in shift at SS, TT and FF with no exception
between the clocks, and its worst setup path in shift passes through the
lockup latch at every corner. ``make scan-crossing`` reports the crossing
on the layout after the ECO in shift mode, one corner a session.

::

   ss       out_of setup   2167.3 ps  scan_lockup_15/Q -> cdc.control_pending$_SDFF_PP1_/SI
   ss       out_of hold    2665.1 ps  scan_lockup_15/Q -> cdc.control_pending$_SDFF_PP1_/SI
   ff       out_of setup   2286.6 ps  scan_lockup_15/Q -> cdc.control_pending$_SDFF_PP1_/SI
   ff       out_of hold    2588.5 ps  scan_lockup_15/Q -> cdc.control_pending$_SDFF_PP1_/SI
   ff       into   hold      43.9 ps  cdc.core_control_k[2]$_DFF_P_/QN -> scan_lockup_15/D
   ff       core_clk to ahb_hclk hold     106.0 ps  crossbar.readback_word[198]$_DFF_P_/QN -> ahb_regs.readback_data[198]$_SDFF_PP0_/D

The latch tolerates ahb_hclk lagging core_clk by 2,588.5 ps at FF, so the
crossing's own limit is the functional D path above: ahb_hclk may lag
core_clk by up to 106.0 ps at the block's pins in shift (integration notes,
section 5). ``make scan-check`` shifted all 16 chains (787 or 788
flip-flops) through the latch.

``make handoff-stock-timing`` read only the hand-off netlist, SPEF and
standalone constraints in OpenSTA as installed, with the sign-off command's
files, the checkout and the build hidden.

::

   func.ss: core_clk 12159 rising 0 without, ahb_hclk 457 rising 0 without, 0 unclocked, 120 spare skipped, worst setup 9.93 ps, hold 27.25 ps, 0 SDC warnings
   func.ff: core_clk 12159 rising 0 without, ahb_hclk 457 rising 0 without, 0 unclocked, 120 spare skipped, worst setup 137.92 ps, hold 8.08 ps, 0 SDC warnings
   shift.ss: core_clk 12159 rising 0 without, ahb_hclk 457 rising 0 without, 0 unclocked, 120 spare skipped, worst setup 2167.30 ps, hold 27.25 ps, 0 SDC warnings
   shift.ff: core_clk 12159 rising 0 without, ahb_hclk 457 rising 0 without, 0 unclocked, 120 spare skipped, worst setup 2286.58 ps, hold 8.08 ps, 0 SDC warnings

The spare inventory of ``make check-floorplan`` and the hand-off list
``srstrack.spares.txt``: 120 whole clusters of two NAND2, two NOR2, two
inverters, one AO21, one buffer and one SDFHx1 with their tie cells (1,320
cells, all RVT), 1.26% of the other cells' area, 9.16 clusters per
1,000 um2 over the control logic and 6.44 elsewhere. The 120 spare
flip-flops are counted apart by the gated share, the Vt mix, the idle power
and the stock timer, and removed before the equivalence proof.

6. Before and after
===================

The table compares release 2.0 (run r11) with release 2.1 (this run).
Sign-off's figures come from each configuration's report.json, idle and
full-load power from ``make idle-power`` (TT, the workload's windows, SRAM
power from the typical view), and the clock figures from ``make
eco-clock-tree``. Release 2.1's full-load power, leakage and drop come from
the own checks, since sign-off's power and ir checks did not run.

.. table::

   ============================================= ========================== ==========================
   Figure                                        Release 2.0 (r11)          Release 2.1 (r12)
   ============================================= ========================== ==========================
   idle, clock tree                              0.246 mW                   0.190 mW
   idle, flip-flops                              0.090 mW                   0.089 mW
   idle, other cells                             0.182 mW                   0.225 mW
   idle, SRAMs (leakage)                         1.547 mW                   1.547 mW
   idle, whole block                             2.065 mW                   2.050 mW
   full load, clock tree                         7.241 mW                   7.254 mW
   full load, flip-flops                         11.967 mW                  11.947 mW
   full load, other cells                        22.958 mW                  23.909 mW
   full load, SRAMs                              11.060 mW                  11.060 mW
   idle against full load, cells and block       1.2%, 3.9%                 1.2%, 3.8%
   power and macro power, sign-off's workload    73.8, 32.4 mW              not run (tool row)
   leakage at TT after the ECO                   1.663 mW (sign-off)        1.686 mW (power-load)
   static drop VDD, VSS                          1.03%, 1.33% (sign-off)    1.22%, 1.35% (static-drop)
   insertion, core_clk, SS and FF                308.3, 184.8 ps            319.5, 195.6 ps
   skew, core_clk, SS and FF                     42.7, 24.1 ps              49.8, 26.2 ps
   insertion and skew, always-on branch, SS      296.9, 10.3 ps             304.1, 17.1 ps
   insertion and skew, always-on branch, FF      179.6, 11.2 ps             181.7, 12.3 ps
   setup slack SS, TT, FF                        +14.6, +123.3, +176.6 ps   +15.4, +120.3, +166.4 ps
   hold slack SS, TT, FF                         +31.7, +18.4, +7.8 ps      +25.9, +12.2, +7.6 ps
   worst shift setup, through the lockup latch   no latch, hold untimed     +2,165.1 ps (SS, sign-off)
   stock timer, sinks without a rising edge      495 (func), every core_clk 0 of 12,616 in both modes
                                                 sink (shift)
   RVT, SLVT share of cells                      63.3%, 11.7%               60.5%, 14.2%
   gated flip-flops                              97.9% of 12,603            97.9% of 12,603
   synthesized cells                             59,055                     59,287
   cells of the layout                           73,683                     77,200 (1,320 spare)
   cell area (sign-off)                          11,318 um2                 11,750 um2
   scan chains                                   16 of 787 or 788           16 of 787 or 788, one
                                                                            lockup latch
   ============================================= ========================== ==========================

Idle power fell by 0.015 mW and full load rose by about 1 mW in the other
cells, within the run-to-run spread of a new placement. The spare cells add
0.14 uW of leakage. Cell area rose by 432 um2. The spare clusters take about
146 um2 (1.26%), and the rest, which was not broken down, lies in the 232
more synthesized cells, the lockup latch and the repair of the new
placement. The
tree's insertion rose by 11 ps at SS and its skew by 7 ps, still within the
60 ps limit after the early SRAMs' gates took the RVT twin.

7. Not checked or not met
=========================

- Sign-off's gatesim, power and ir do not run on the release 2.1 netlists
  (sections 3 and 8), so the goals of full-load power, SRAM power and
  leakage and the record's power figures are open as well. The netlist
  bench runs the synthesized and final netlists from X only, and the ECO
  netlist from X, all ones and one random start. Sign-off's three random
  starts and its all-ones start on the synthesized and final netlists, and
  its second and third random starts, are not run by the stand-in. The
  power and drop stand-ins use the SRAMs' typical view and the
  specification's estimates, with OpenROAD's own drop analysis, not
  sign-off's. The leakage stand-in meets its goal by 4 uW.
- The fault's reduction (``tests/simulator_fault``) fails only with the
  project's AHB-Lite bench structure of a clock process on a computed
  delay. Which internal step of the simulator's scheduler drops the decode
  was read from the generated code, not from the simulator's source.
- The functional constraints' asynchronous bound between core_clk and
  ahb_hclk also covers the path from the lockup latch to the first ahb_hclk
  flip-flop's SI pin, since the two clocks are asynchronous in that mode and
  scan enable is held low. Shift mode times that path with no exception.
- Hold at FF inside the block is +7.6 ps at sign-off, so the integration
  notes still ask the chip to check hold flat.
- The lockstep, idle-edge and wake checks of the root gate run on the RTL
  with the project's behavioural models; no netlist runs in lockstep.
- SRAM timing, power and drop rest on the typical-only SRAM view and the
  specification's estimates. LVS traces metal to the cells' pins.
- Release 2.1 is handed off without sign-off's PASS. Release 2.0 stays the
  last signed-off release, rebuilt from its commit.

8. After the run: the simulator fault and the stand-ins
=======================================================

These runs were made after the release run, on run r12's layout (the
working build, whose final DEF and ECO netlist equal the release run's), with
the commits named below (1cd71b9 to 3178232). No layout input changed.

8.1 The structure that brings the fault on
------------------------------------------

Copies of the synthesized netlists, each with one change, were run through
sign-off's gatesim alone (``signoff run --only gatesim``, each with its own
``--out``). The table gives the twelve runs on each copy, each from sign-off's
four starts.

.. table::

   ============================================== ====================================== ===========
   Netlist                                        Change                                 gatesim
   ============================================== ====================================== ===========
   release 2.1, synthesized                       none                                   0 of 12
   release 2.1, synthesized                       head buffer removed, its 27 loads on   0 of 12
                                                  core_clk as in release 2.0
   release 2.1, synthesized                       a second OR5 and inverter, so each     0 of 12
                                                  reader of the decode has its own
   release 2.1, synthesized                       the AND3 at ahb_regs.data_valid's D    12 of 12
                                                  reads the NAND2 that merges the decode
                                                  with a register-driven term (INV and
                                                  AND2 in its place)
   release 2.0, synthesized                       none                                   12 of 12
   release 2.0, synthesized                       the AND2 at ahb_regs.data_valid's D    0 of 12
                                                  reads the inverted decode directly
                                                  (AND3 with a NAND2 of the register
                                                  term in its place)
   ============================================== ====================================== ===========

The lockup latch exists only in the layout, and the synthesized netlists,
which have none, fail the same way. The head buffer does not matter, and a
copy of the decode is merged again by the simulator. The gate that reads the
decode decides it. In the failing copies the generated model holds the
decode (``((((~hsize[1] | haddr[1]) | hsize[0]) | haddr[0]) | hsize[2])``)
as a variable that is assigned in its settling function only and read by the
code that samples the AHB-Lite registers in the active region. Its input
phase reads and clears the virtual interface's change flags and evaluates
nothing. In the passing copies the decode is folded into the gate that also
reads a register, and that gate is computed in the NBA region after every
clock edge.

On the bench side, the fault needs the bench's core clock process to wait on
a delay computed from a variable (the period from ``+period_ns``). With
constant delays the same model samples the registers in the NBA region and
recomputes the decode there. ``tests/simulator_fault`` holds the reduction:
a 50-line stand-in for the block with the decode read by two register
inputs, and a 150-line bench that drives one AHB-Lite word write through a
virtual interface. ``make simulator-fault`` gave:

::

   as_built from seed1: RESULT ERROR: word write to address 000
   as_built from ones: RESULT ERROR: word write to address 000
   constant_delays from seed1: RESULT OKAY: word write to address 000
   decode_behind_register from seed1: RESULT OKAY: word write to address 000
   project's simulator, as built: RESULT OKAY: word write to address 000
   fault reproduced: Verilator 5.046 answers ERROR, the variants and the project's simulator OKAY

Verilator 5.032 (the older build in /usr/bin) gave OKAY in all three cases
of the reduction. With sign-off's own flattened release 2.1 netlist and
command line, built by hand in that version, all twelve bench runs passed
from the first random start. Sign-off uses the Verilator on the path, so the
tool rows stand.

8.2 The stand-ins widened
-------------------------

``make netlist-bench`` now also runs the twelve bench runs on the ECO
netlist from two two-state starts of the block, all ones and random seed 1
(commit 2bf0db1). All 24 passed on run r12's ECO netlist (sha256 ce6d60e5...,
unchanged), 29.5 minutes at eight runs side by side, the slowest run 914 s
from all ones, about seven times a run from X. The 36 runs from X on the
synthesized, final and ECO netlists were made again in the same call and
passed again. An all-ones run on a copy of the ECO netlist with
egress_tdata[0] and egress_tdata[1] swapped failed at the first egress word.
In these starts every register, latch and memory word of the block starts
at one or at a drawn value and the block then stays in two states, so an X
that the SRAM model assigns becomes a drawn value and shows no stale read.
The stand-in runs the synthesized and final netlists from no two-state
start, and no netlist from a second or third random seed, and its random
values are drawn by the project's simulator, not by sign-off's.

::

   PASS: all 12 runs pass on the eco netlist from ones
   PASS: all 12 runs pass on the eco netlist from random:1

The equivalence step now runs ``scripts/spare_isolation.py`` before its
proof. It reads the pin directions from the kit's Liberty and fails when a
net that a spare cell drives is read by a kept cell or a port, or is also
driven by a kept cell. On the final and ECO netlists it found 1,320 spare
cells and 240 spare output nets, all isolated. The fault
``spare_drives_functional_pin`` wires a spare buffer's output to a kept
inverter's input, and the check stopped the step before the proof. A run
of sign-off's faults check alone on ``srstrack`` (``--only faults``) then
caught all 22 faults of that configuration, this one included. A
spare output shorted onto a kept net, which the proof passes once the
spares are removed, also fails the check.

8.3 Leakage
-----------

The table splits the leakage of the layout after the ECO at TT between
release 2.0 and release 2.1, for the cells and with the SRAMs (12 x 128.9 uW
from their view in the stand-in, 1,547.0 uW in sign-off). The stand-in's
method is that of ``make power-load``: OpenSTA with the activity of the
workload's window from the project's simulator. ``make leakage-split``
(commit 3178232) gave release 2.1's split, and the same scripts gave
release 2.0's on its release run's layout after the ECO. Its totals with the SRAMs
are OpenSTA's, which sit 0.12 uW above the sum of their parts in both
releases.

.. table::

   ============================================ ========== ============
   Figure                                       Cells      With SRAMs
   ============================================ ========== ============
   release 2.0, sign-off's power check (r11)    116.421 uW 1,663.421 uW
   release 2.0, the stand-in's method           116.534 uW 1,663.457 uW
   release 2.1, the stand-in's method           139.396 uW 1,686.322 uW
   release 2.1, the 1,320 spare cells           0.141 uW   .
   release 2.1, every cell but the spares       139.257 uW .
   ============================================ ========== ============

Of the rise of 22.9 uW, the method accounts for 0.04 uW (cells +0.11 uW,
SRAMs -0.20 uW, and the timer's rounding of its total +0.12 uW), the spare
cells for 0.14 uW, and the rest of the layout for 22.7 uW. Of that rest,
SLVT cells give 21.8 uW: the release 2.1 layout holds 10,970 SLVT cells
against 8,621, since its final layout came into the ECO with less setup
margin (floor 9.9 ps against 12.0 ps) and the ECO moved 9,652 SLVT cells to
LVT against 10,718. The head buffer and the lockup latch add under 1 nW
together. Every leakage value of the kit's TT cells holds a state condition,
so the figures depend on the activity; with no activity at all the rise
between the releases was 21.8 uW of cells.

8.4 CI
------

``make test`` now runs its steps in two groups of two lanes (commit
7c697b2). A CI run of commit 2bf0db1 on a clean clone with an empty home
folder, alone on the machine, passed 28 of 28 steps in 1,161 s, against
1,850 s for the same steps one after another in the run of commit 9753636
(section 1). The ECO lane sets the second group at 668 s.
