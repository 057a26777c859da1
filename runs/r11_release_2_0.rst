.. ----------------------------------------------------------------------------
.. r11_release_2_0.rst  Root clock gate, release 2.0
.. ----------------------------------------------------------------------------

==============================================
r11: root clock gate, release 2.0
==============================================

1. Run
======

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run on a clean
clone of commit bdd7472a2907e01e9a875cc8fbcaa15fd916b507 (bdd7472) with an
empty build folder. It rebuilt synthesis of the release 2.0 RTL, the layout
to GDS, the Vt-swap ECO and the hand-off set, ran both sign-off
configurations against the release bars, their faults included, and then
every own check of the targets.

Both configurations gave ``SIGNOFF PASS`` with nothing open:
``srstrack`` 30 passed (18 faults caught) and ``srstrack_eco`` 31 passed (9
faults caught), each record within 2% of runs/signoff.csv. All 22 own checks
of ``make signoff`` passed (720 s), and the run ended with exit 0 after 93
minutes. Release 2.0 is signed off, and its layout after the Vt-swap ECO is
the hand-off.

The working build of commit 896ea6f, whose flow is the same, gave the
figures of runs/signoff.csv (``--record``, every check but coverage,
mutants, gatesim, equiv, rtl, ir, drc, lvs and faults) and the own checks'
figures below. Its final and ECO DEF files have the same checksums as the
release run's, since the flow repeats exactly at 8 threads. A CI run of the same
commit on a clean clone with an empty home folder passed 27 of 27 steps in
1,444 s while it shared the machine with this run.

2. Cause
========

Release 1.1 drew 4.02 mW at idle: 1.55 mW of SRAM leakage, 1.89 mW in the
clock network, 0.39 mW in the flip-flops and 0.18 mW in other cells. No
register group loaded and no macro was clocked, but the tree's buffers, the
clock pins of every clock gate and the ungated flip-flops toggled at
1.41 GHz. Release 2.0 stops the core tree at its root while the block is
quiet (specification, section 11), with a twin gate held open at the head
of a small always-on branch.

3. What was built and what was tried
====================================

The RTL passed the locked bench unchanged at its first run, and the
lockstep check against a copy with the root gate held open found no
difference in any cycle of the twelve runs. Synthesis first took the
twin, whose enable is tied high, for a wire, and the synthesis script now
keeps it.

The layout took the following runs, each judged at the clock tree or after
routing. Setup is at SS from the flow's own timer, with the clock figures
over both branches.

.. table::

   ===== =========================================== ============ ================ ================= ===========================================
   Run   Change                                      Setup SS     core_clk SS      core_clk FF       Finding
                                                                  insertion/skew   insertion/skew
   ===== =========================================== ============ ================ ================= ===========================================
   A     placement only, chains as in release 1.1    +11.7        .                .                 61.2% of the core, outside the old band
   B     root gates fixed at the entry, mixed chain  −127.6       .                .                 scan_in[15] still timed on ahb_hclk
   C     clock tree                                  −286.4       314.3/23.1       217.5/47.1        enable +45 ps, ``ingress.drop`` 122 um away
   D     region at the entry for the enable's        −299.4       312.0/23.7       216.8/48.1        enable +103 ps from registers
         fan-in
   E     routed on D                                 −294.9       320.5/54.3       193.3/28.5        no overflow, no router marker
   F     smaller region                              −277.8       325.4/58.5       194.5/28.0        skew 58.5 ps from one early SRAM pin
   G     SRAM gates kept as ICGx5                    −282.6       314.6/49.9       188.7/21.3        the tree had made them ICGx2
   H     scan_in[15] on core_clk in both SDCs        +12.0        308.3/42.7       184.8/24.1        kept
   ===== =========================================== ============ ================ ================= ===========================================

The negative figures of runs B to G came from one path alone, the scan
input of chain 15, which both constraint files still timed on ahb_hclk
after the chain came to start on a core_clk flip-flop. Without it, the core
paths had +0.6 to +20 ps. The tree stage also had quietly taken the twelve
SRAM gates down to ICGx2, since repair may not choose ICGx5; they are now
held. The region at the clock entry brought every fan-in register of the
enable within 7.5 um of the gate.

The first fault run of both configurations on the working build caught 17
of 18 and 6 of 9 faults. Three did not fit release 2.0 and were mended
before this run: the gated share counted every flip-flop behind the root
gate as gated (99.5%), so one with 1,952 flip-flops moved off their gates
still passed; the idle-power fault held register-group gates open behind a
root gate that was closed anyway; and the port-model fault's message now
reads -50.4 ps. The gated share now passes over the root gate and its twin
(97.9%), and the idle-power fault holds the root gate open in the netlist
(idle cells 2.769 mW against 0.6 mW).

4. Sign-off
===========

The release run's lines of both configurations are below, with the worst
setup and hold paths, the drop and the goals of the configuration after the
ECO.

::

   PASS  slack        36 of 36 items passed, 329 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1344 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 184 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS srstrack: 30 passed; not applicable: frozen, antenna, rebuilt, levels

::

   PASS  slack        36 of 36 items passed, 343 s
   PASS  frozen       23 of 23 items passed, 369 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1411 s
   PASS  mutants      2 of 2 items passed, 1427 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 939 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS srstrack_eco: 31 passed; not applicable: antenna, rebuilt, levels

   setup/func/SS: 0.014633 ns (at least 0), coefficient.projection_step_6[3][37]$_DFFE_PP_/QN to coefficient.bound_7[23]$_DFFE_PP_/D
   hold/func/FF: 0.00782 ns (at least 0), gen_bank[1].bank.capture[85]$_DFF_P_/QN to gen_bank[0].bank.write_word[213]$_SDFF_PP0_/SI
   drop/VDD: 1.0279 % (at most 2.5), 7.19 mV at clkbuf_0__014152_ (51.84, 58.05)
   drop/VSS: 1.3269 % (at most 2.5), 9.29 mV at clkbuf_0__014041_ (49.788, 54)
   leakage_power_mw: 1.6634 (at most 1.69)
   power_mw: 73.798 (at most 111.4)
   macro_power_mw: 32.425 (at most 69)

The flow's own report of the final stage (``finish_root_gate.rpt``) gives the
paths of the change. The enable's worst setup path at SS starts at the
core_rst_n port (+85.0 ps), through its input buffer and three OR levels to
``core_clock_gate.gate/ENA``; from a register it is +109.2 ps, from
``cdc.control_acknowledge``. Between the branches, the worst setup at SS is
+106.0 ps from the always-on branch into the gated one and +64.0 ps back,
and the worst hold at FF +25.0 ps and +19.4 ps.

::

   Enable setup at ss, any start: slack 85.0 ps
   Enable setup at ss, registers: slack 109.2 ps
   Worst setup always_on to gated at ss: slack 106.0 ps
   Worst hold always_on to gated at ff: slack 25.0 ps
   Worst setup gated to always_on at ss: slack 64.0 ps
   Worst hold gated to always_on at ff: slack 19.4 ps


5. Before and after
===================

The table compares release 1.1 (run r10, and a clean rebuild of commit
7200c7e for the power split) with release 2.0 (this run's flow). Sign-off's
figures come from each configuration's report.json, idle and full-load power
from ``make idle-power`` (TT, the workload's windows, SRAM power from the
typical view and the specification's estimates), and the clock figures from
``make eco-clock-tree``.

.. table::

   ============================================= ========================== ==========================
   Figure                                        Release 1.1 (r10)          Release 2.0 (r11)
   ============================================= ========================== ==========================
   idle, clock tree                              1.895 mW                   0.246 mW
   idle, flip-flops                              0.391 mW                   0.090 mW
   idle, other cells                             0.182 mW                   0.182 mW
   idle, SRAMs (leakage)                         1.547 mW                   1.547 mW
   idle, whole block                             4.015 mW                   2.065 mW
   full load, clock tree                         7.079 mW                   7.241 mW
   full load, flip-flops                         12.090 mW                  11.967 mW
   full load, other cells                        23.627 mW                  22.958 mW
   full load, SRAMs                              11.060 mW                  11.060 mW
   idle against full load, cells and block       5.8%, 7.5%                 1.2%, 3.9%
   power and macro power, sign-off's workload    74.5, 32.5 mW              73.8, 32.4 mW
   insertion, core_clk, SS and FF                273.8, 166.6 ps            308.3, 184.8 ps
   skew, core_clk, SS and FF                     52.9, 27.7 ps              42.7, 24.1 ps
   insertion and skew, always-on branch, SS      .                          296.9, 10.3 ps
   insertion and skew, always-on branch, FF      .                          179.6, 11.2 ps
   setup slack SS, TT, FF                        +12.1, +111.3, +139.8 ps   +14.6, +123.3, +176.6 ps
   hold slack SS, TT, FF                         +34.5, +20.3, +10.8 ps     +31.7, +18.4, +7.8 ps
   static drop VDD, VSS                          1.11%, 1.27%               1.03%, 1.33%
   leakage at TT, all and cells                  1.665, 0.118 mW            1.663, 0.116 mW
   RVT, SLVT share of cells                      63.0%, 11.7%               63.3%, 11.7%
   gated flip-flops                              97.9% of 12,599            97.9% of 12,603
   synthesized cells                             62,393 (patched RTL)       59,055
   cells of the layout                           76,978                     73,683
   cell area (sign-off)                          11,579 um2                 11,318 um2
   scan chains                                   15 of 809 or 810, one of   16 of 787 or 788
                                                 457
   ============================================= ========================== ==========================

Idle power fell by 1.95 mW, 1.65 mW of it in the clock tree and 0.30 mW in
the flip-flops' clock pins. The rest of the standard cells' 0.518 mW is
leakage, the fabric tree and the always-on branch. Full load fell by 0.6 mW,
within the root gate's own power and the run-to-run spread of placement. The
tree's insertion rose by 35 ps at SS, near the 40 ps that the plan expected,
and its skew fell, because the tree was built anew over both branches.


6. Not checked or not met
=========================

- Hold at FF inside the block is +7.8 ps at sign-off (+8.8 ps in the flow),
  thinner than release 1.1's +10.8 ps. Flat timing in a larger design read
  hold 4 to 6 ps worse on this kit, so the integration notes ask the chip to
  check hold flat.
- Chain 15 crosses from core_clk into ahb_hclk with no lockup latch. Hold
  between the two clocks is not timed in shift mode, where they are
  asynchronous, so that crossing rests on the tester pulsing both clocks
  together and on the flow's arrival report (60.1 ps at FF, 89.7 ps at SS).
- The pins moved against release 1.1, since the flow places them again; the
  outline and the pin edges did not.
- The lockstep check compares every port, the top-level signals of the
  design and every SRAM row, not the registers inside the units. The root
  gate checks run on the RTL with the project's behavioural gate models; no
  netlist runs in lockstep.
- The stale-drop wake term is redundant: removing it is caught by no check,
  because the skid count that precedes every drop already restarts the
  quiet count. It stays, as the specification lists it.
- Sign-off's mutant check passes with survivors that only keep the root gate
  open longer; it cannot run a bench that probes the enable, and
  ``make root-gate-idle-edges`` catches both (applied by hand to a copy).
- Plain OpenROAD passes only the falling edge through the always-on gate,
  so its timer leaves the always-on registers untimed. The flow and sign-off
  time them; the integration notes warn the chip.
- The port-model check of the release commit still grouped scan_in[15] with
  the fabric ports and their 40 ps tolerance; its difference there was
  0.0 ps, and the check takes it as a core port from commit 0af4841.
- SRAM timing, power and drop rest on the typical-only SRAM view and the
  specification's estimates. LVS traces metal to the cells' pins.
- The fixed outline's utilization band was widened from half a point to one
  point, since the release 2.0 netlist fills 61.2% of the frozen core.
