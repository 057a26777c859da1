.. ----------------------------------------------------------------------------
.. r14_release_2_3.rst  Resets across the crossings, release 2.3
.. ----------------------------------------------------------------------------

=================================================
r14: resets across the crossings, release 2.3
=================================================

1. Run
======

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run on a clean
clone of commit 0da467af79306b7a7dab124f051422729db10640 (0da467a) with an
empty build folder. It rebuilt synthesis of the release 2.3 RTL, the layout
to GDS, the Vt-swap ECO and the hand-off set, ran both sign-off
configurations against the release bars, their faults included, and then
every own check of ``make signoff``.

Both configurations gave ``SIGNOFF PASS`` against the release bars, with
signoff/pending empty: ``srstrack`` passed 30 checks, its 27 faults caught,
and ``srstrack_eco`` 31 checks, its 13 faults caught. Every recorded figure
lay within 2% of runs/signoff.csv. All 26 own checks of ``make signoff``
passed (720 s). The run ended with exit 0 after 99 minutes. Release 2.3 is
signed off.

The working build, on the RTL of commit 9ae49bc with the same flow, gave
runs/signoff.csv (``--record``, both configurations in full). Its final DEF
(8a948f0b...) and its DEF after the ECO (925f425b...) have the same
checksums as the release run's, since the flow repeats exactly at 8
threads. A CI run of commit e510a79 on a clean clone with an empty home
folder passed 30 of 30 steps in 1,115 s while the machine also ran this
run's last faults and own checks, and one of commit cc920cd, which adds
only documents, passed 30 of 30 in 899 s on an otherwise idle machine.

2. Cause
========

In release 2.2 the fabric half of the clock crossings learned of a core
reset only by sampling core_rst_n on ahb_hclk. A core reset that ended while
ahb_hclk was stopped was never seen there, and one against a slow ahb_hclk
was seen after it had ended. The core half, reset to zero, then read a
request toggle left at one as a new request: it took the held control word
again with its counter load, or issued the last read-back again after the
sweep, and the fabric side sent no word again, so the core kept the reset
ENABLE and K. A fabric half that saw the reset late cleared its toggles
while the core half was already running. In the sequencer, the fabric reset
did not reach a pending counter load, so a load received before it was
applied after it.

3. What was built and what was tried
====================================

The core side now holds a core reset as a request until the fabric half has
answered it. The fabric half is cleared while it sees the request, and its
answer is that synchronized request, so the core half leaves reset after
the fabric half whatever ahb_hclk does. After core_rst_n the sequencer keeps
the port closed until the word sent again has arrived and applies it at
once, and the fabric reset drops a received word that is not active. The
read multiplexer holds REVISION (0x23), which release 2.2 had added in
metal.

The first form kept the fabric's answer as a level wake term of the root
gate. The reset-crossing bench's probe and a review of the repair both found
that a stop of ahb_hclk after the fabric had seen the reset then held the
gate open for the whole stop (0 of 5,350 edges closed); only the answer's
arrival wakes it now. The review also showed that a one-shot write in the
first running cycles after such a restart is dropped, which the interface
document, section 7, now states (design review, rows 44 and 45).

The first sign-off run on the working build failed the crossings check on
two new synchronizers without an entry; the entries were added, and the
check passed 10 of 10. The same run passed gatesim, power and ir on the new
netlists in Verilator 5.046, which had failed on release 2.1's, so the
tool rows left signoff/pending, and ``--record`` on both configurations
renewed runs/signoff.csv. The six surviving mutants of sign-off's mutant
check were each applied by hand to a copy of the RTL: five fail an own
check, and the reset value of one bit of the quiet count is equivalent
(specification, section 9).

4. Sign-off
===========

The release run's last lines of both configurations are below, with the
worst setup and hold paths of ``srstrack``.

::

   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  power        4 of 4 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  mutants      2 of 2 items passed, 1354 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       27 of 27 items passed, 400 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS srstrack: 30 passed; not applicable: frozen, antenna, rebuilt, levels

::

   PASS  ir           2 of 2 items passed, 1144 s
   PASS  gatesim      24 of 24 items passed, 1163 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 986 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS srstrack_eco: 31 passed; not applicable: antenna, rebuilt, levels

   setup/func/SS: 0.017929 ns (at least 0), crossbar.gen_lane_register[0].advance$_SDFF_PP0_/QN to gen_lane[0].lane.advance_q_low[14]$_DFFE_PP_/D
   hold/func/FF: 0.011539 ns (at least 0), gen_bank[2].bank.write_word[177]$_SDFF_PP0_/QN to gen_bank[2].bank.capture[182]$_DFF_P_/SI
   setup/shift/SS: 2.1525 ns (at least 0), scan_lockup_15/Q to ahb_regs.error_second$_SDFF_PP0_/SI
   hold/shift/FF: 0.011539 ns (at least 0), gen_bank[2].bank.write_word[177]$_SDFF_PP0_/QN to gen_bank[2].bank.capture[182]$_DFF_P_/SI

After the ECO, setup at SS is +9.13 ps and hold at FF +11.5 ps. The goals
after the ECO are met by sign-off's own power check: leakage 1.671 mW
(at most 1.690), full load 74.7 mW (at most 111.4) and SRAMs 32.4 mW (at
most 69.0). The drop check gives 1.206% (8.44 mV) on VDD and 1.260%
(8.82 mV) on VSS, against 2.5%.

5. Before and after
===================

The table compares release 2.1 (run r12, whose base layers release 2.2
keeps) with release 2.3 (this run), both after the Vt-swap ECO.

.. table::

   ================================== ==================== ====================
   Figure                             Release 2.1 (r12)    Release 2.3 (r14)
   ================================== ==================== ====================
   synthesized cells                  59,287               60,000
   cell area                          11,750 um2           11,836 um2
   setup slack SS, TT, FF             +15.4, +120.3,       +9.1, +114.5,
                                      +166.4 ps            +140.2 ps
   hold slack SS, TT, FF              +25.9, +12.2,        +32.0, +19.6,
                                      +7.6 ps              +11.5 ps
   clock insertion SS, FF             319.5, 195.6 ps      331.1, 199.1 ps
   clock skew SS, FF                  49.8, 26.2 ps        41.7, 26.3 ps
   standard-cell power at idle        0.504 mW             0.519 mW
   block power at idle                2.050 mW             2.065 mW
   leakage after the ECO              1.686 mW (own check) 1.671 mW (sign-off)
   RVT and SLVT share after the ECO   60.5%, 14.2%         63.1%, 11.5%
   static drop VDD, VSS               1.22%, 1.35% (own)   1.21%, 1.26%
                                                           (sign-off)
   scan chains                        787 or 788           788 each
   sign-off                           FAIL, tool rows      PASS, both
   ================================== ==================== ====================

6. Not checked or not met
=========================

- A one-shot write (SLOT_LOAD, STATUS bit 2, RB_ENTRY) in the first three
  running ahb_hclk cycles after a restart that follows a core reset is
  dropped with OKAY. The interface document states it; no own check runs
  the case, which the review ran in simulations that are not kept.
- The reset-crossing bench runs on the RTL with the project's behavioural
  synchronizer, which resolves every sample at once; the review's random
  runs with synchronizers that resolve either way are not kept.
- SRAM timing, power and drop rest on the typical-only SRAM view and the
  specification's estimates. LVS traces metal to the cells' pins.
- Hold at FF has 11.5 ps inside the block; the integration notes ask the
  chip to check it flat.
