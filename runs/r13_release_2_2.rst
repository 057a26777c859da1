.. ----------------------------------------------------------------------------
.. r13_release_2_2.rst  REVISION register in metal, release 2.2
.. ----------------------------------------------------------------------------

==============================================
r13: REVISION register in metal, release 2.2
==============================================

1. Run
======

Run r13 is the metal-only ECO of release 2.2 (specification, section 13) on
the working build, whose layout after the Vt-swap ECO is that of run r12:
``make metal-start`` found the SHA-256 of its DEF equal to the one recorded
for the release 2.1 hand-off DEF (020bec10...). The stage and every check
below ran on that build with ``THREADS=8``, except where a line names
another count. Sign-off ran ``signoff/srstrack_metal.toml`` in full, and
then once more with ``--record`` for the checks whose figures the record
keeps.

The change wires 28 spare cells of release 2.1 in place: eight AO21 merges
ahead of the ahb_hrdata[7:0] port buffers, eleven NAND2 and NOR2 gates of
the decode, one decode buffer and the eight tie cells that the merges read.
No instance was added, removed, moved, resized or swapped. 52 nets changed,
on M2 to M4 and V1 to V3 only.

.. image:: ../doc/figures/revision.png
   :alt: south edge of the metal layout, used spares red, free spares green, changed nets cyan, registers yellow, port buffers magenta

The picture (``make metal-figure`` on this run's layout) shows 50 by 30 um
of the south edge with the cells dimmed: the used spares red, the free ones
green, the 52 changed nets cyan, the twelve address, valid and write
registers yellow and the eight port buffers magenta.

2. Cause
========

Software cannot tell releases 1.0 to 2.1 apart, although they differ where
a driver can see it, so integration asked for a read-only revision
register. Release 2.1's base layers are those of the chip, so the change is
made in metal from the spares that release 2.1 placed for it. It is the
first use of the spare plan.

3. What was built and what was tried
====================================

The RTL and bench changes are patches that make applies to copies
(``eco/revision.patch``, ``eco/revision_bench.patch``). The patched RTL's
synthesis gives 58,721 cells against release 2.1's 59,287, since synthesis
maps the whole design again, and its netlist is proved equal to the patched
RTL. The metal stage (``make metal``) maps the decode and merges by hand
onto spares, which a script picks by distance and load
(specification, section 13.2). The first form and its fix were:

1. First form. Each port buffer moved to a new net from its merge gate, and
   every net that lost a pin was drawn anew. The router found no violation
   and the frozen check passed, but the GDS comparison found M5 and V4
   changed, because bit 1's data net (net10905) ran on M5 in release 2.1
   and lost that wire. The router also draws anew any net that has wire
   above its top layer, so keeping the wire alone did not help.
2. Final form. The port buffer keeps its data net and its wire, and the
   merge gate drives it. ``eco/revision_trim.py`` cuts back only the wire
   that a removed pin leaves open, and only on M2 to M4 and V1 to V3. Bit 1's
   data net then keeps its M5 run and both V4 vias. In the route session
   that wire is held as special wiring, the port buffer's pin leaves the net
   and a pin at the wire's open end on M4 takes its place, so the router
   joins the merge gate's output to that end. The splice adds the new wire
   to the kept one.

The stage's report gives the following.

::

   bit 4  spare_037_ao21     low    output12306              remap19882         wire estimate    4.0 um
   bit 1  spare_038_ao21     high   output12291              remap20797         wire estimate   32.3 um
   bit 5  spare_048_ao21     high   output12307              remap21582         wire estimate   33.0 um
   bit 6  spare_054_ao21     low    output12308              remap20800         wire estimate   56.2 um
   net revision_decode         8 loads
   net10905: keeps wire on M5 V4, open ends M4 78684 5580
   held as special wires: 82695 nets, 1688888 shapes
   router violations in the route session: 0
   spliced 52 routed nets into build/srstrack/metal/spliced.def
   router check of the spliced layout: 0 violations

4. Sign-off
===========

The full run of ``signoff/srstrack_metal.toml`` gave the following lines
(29.6 minutes at ``-j 8``, beside the netlist bench).

::

   PASS  frozen       23 of 23 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  bench        16 of 16 items passed, 484 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  routing      6 of 6 items passed, 735 s
   OPEN  gatesim      12 of 24 items passed, 805 s
   PASS  drc          3 of 3 items passed, 1336 s
   PASS  rtl          7 of 7 items passed, 1344 s
   PASS  mutants      2 of 2 items passed, 1395 s
   ERROR goals        11 of 15 items passed, 0 s
   PASS  faults       5 of 5 items passed, 367 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL srstrack_metal (not signed off): 26 passed; failed: goals, record; open: gatesim, power, ir; not applicable: antenna, rebuilt, levels

The frozen check found no change outside the 52 nets of the change list on
any layer, none in the base layers, ports, pins, outline or clock tree, and
no name of the list that matched no change. nets_rerouted was 52, at its
cap. The goals of cell area (11,750.34 um2), cell count (78,520) and the
added, removed, resized and moved cells (0 each) passed. The four power
goals could not be judged, since the power check cannot run (signoff/pending,
the tool rows of release 2.1). gatesim passed all twelve runs on the
patched RTL's synthesized netlist, whose AHB-Lite decode synthesis built
otherwise, and failed on the metal netlist as on release 2.1's. The record
failed for want of a row, which the ``--record`` run then wrote
(runs/signoff.csv). The five planted faults were caught: the start DEF moved
by a site, a used gate and a used tie left off the change list, a spare
moved by a site, and REVISION reading 0x21.

The antenna check had nothing to judge, since the kit has no antenna rules.
``make metal-wires`` gives the new wire by layer, the longest new piece and
the most new wire on one net.

::

   layer   new wire um  longest piece um on net                    most on one net um net
   M2              6.6               0.9 spare_037_low                            0.9 spare_037_low
   M3            226.6              10.5 net10905                                34.2 revision_decode
   M4            272.8              11.7 revision_data_6                         45.8 revision_decode
   new vias: VIA12 60, VIA23 90, VIA34 233

5. Masks
========

``make metal-masks`` compares the GDS of release 2.2 with that of release
2.1 layer by layer (a tiled XOR of the flattened top cells) and the cell
layouts cell by cell. The lines of the changed layers are below. M1 gained
19 shapes, the bottom enclosures of new V1 vias, all inside existing M1
pins, so its XOR is empty and its mask is unchanged. No cell layout
differs.

::

   layer      gds     status     xor_um2  xor_polygons  label_changes  new_shapes  old_shapes  cells
   M1         19/0    unchanged  0.0000   0             0              1480084     1480065     no
   M2         20/0    changed    0.2294   126           0              995613      995481      no
   V1         21/0    changed    0.0347   107           0              2233845     2233826     no
   V2         25/0    changed    0.0496   153           0              348184      348113      no
   M3         30/0    changed    4.7833   197           0              720272      719806      no
   V3         35/0    changed    0.1071   248           0              136912      136680      no
   M4         40/0    changed    6.6840   123           0              335354      335002      no
   V4         45/0    unchanged  0.0000   0             0              113880      113880      no
   M5         50/0    unchanged  0.0000   0             0              288218      288218      no
   masks changed: M2 V1 V2 M3 V3 M4

6. Read paths of the changed bits
=================================

``make metal-paths`` times ahb_hrdata[7:0] in release 2.1 and 2.2, through
the old data nets and through the decode, one corner and mode a session.
The table gives the worst slack over the eight bits. The new paths exist
for the timer only on bits 1 and 5, whose merge gates read TIEHI. The
worst new path at SS runs from ``ahb_regs.data_address[6]`` through four
decode gates, the decode buffer (19.3 fF, 110.9 ps slew) and
``spare_038_ao21`` to ahb_hrdata[1], arriving at 686.3 ps against 1,040 ps.

.. table::

   ======== ============================ ================= ============================ =============
   Corner   Setup, existing paths (ps)   Setup, new (ps)   Hold, existing paths (ps)    Hold, new (ps)
   ======== ============================ ================= ============================ =============
   SS       +303.6 before, +196.2 after  +353.7            +273.9 before, +319.9 after  +463.9
   TT       +539.3 before, +471.8 after  +577.7            +189.8 before, +217.4 after  +312.8
   FF       +671.8 before, +626.5 after  +706.9            +142.2 before, +158.9 after  +222.0
   ======== ============================ ================= ============================ =============

The merge gate and its wires cost the existing read paths up to 131.6 ps
at SS, 83.7 ps at TT and 57.8 ps at FF on one bit. Shift mode gives the
same differences with the 2 ns budget of its scan ports.

7. Before and after
===================

The table compares release 2.1 (run r12) with release 2.2 (this run).

.. table::

   ============================================= ========================== ==========================
   Figure                                        Release 2.1 (r12)          Release 2.2 (r13)
   ============================================= ========================== ==========================
   setup slack SS, TT, FF (sign-off)             +15.4, +110.2, +135.8 ps   +15.4, +109.8, +135.5 ps
   hold slack SS, TT, FF (sign-off)              +25.9, +12.2, +7.6 ps      +25.9, +12.3, +7.6 ps
   insertion, skew, core_clk, SS                 319.5, 49.8 ps             319.5, 49.8 ps
   insertion, skew, core_clk, FF                 195.6, 26.2 ps             195.6, 26.2 ps
   cell area, cells (sign-off)                   11,750.34 um2, 78,520      11,750.34 um2, 78,520
   wire length (sign-off)                        717,556 um                 718,010 um
   RVT, SLVT share of cells                      60.5%, 14.2%               60.6%, 14.2% (28 used
                                                                            spares counted as logic)
   gated flip-flops                              97.9% of 12,603            97.9% of 12,603
   spare cells free                              1,320                      1,292
   idle, standard cells and whole block          0.504, 2.050 mW            0.504, 2.051 mW
   full load at TT, total and leakage            54.170, 1.686 mW           54.172, 1.686 mW
   static drop VDD, VSS                          1.22%, 1.35%               1.22%, 1.35%
   scan crossing setup SS, hold FF               +2,166.9, +2,588.7 ps      +2,166.9, +2,588.7 ps
   stock timer, sinks without a rising edge      0 of 12,616                0 of 12,616
   router markers, DRC, LVS                      none                       none
   ============================================= ========================== ==========================

8. Checks
=========

The own checks of the release and their results on this run's layout are
listed below.

.. table::

   ============================== ===============================================================
   Check                          Result
   ============================== ===============================================================
   revision-bench-locked          12 of 12 locked runs pass on the patched RTL
   revision-bench                 the revision run and the control run with the REVISION cases
                                  pass; REVISION planted at 0x21 fails ("REVISION reads
                                  00000021, expected 00000022")
   metal-start                    start DEF is release 2.1's; a DEF with one filler moved by a
                                  site stops the stage
   metal-frozen-check             the committed frozen table matches the 52 changed nets
   metal-isolation                1,292 free spares isolated, 28 used by the change list
   metal-equivalence-synth        the patched synthesis EQUIVALENT to the patched RTL
   metal-equivalence              the metal netlist EQUIVALENT to the patched RTL, 28 spares
                                  kept and 1,292 removed
   metal-check-spares             120 whole clusters, 28 used; without the list it fails on the
                                  wired spares
   metal-vt-mix, gated-share      pass (section 7)
   metal-clock-tree               pass (section 7)
   metal-scan-crossing            pass at SS and FF
   metal-handoff-timing           every port of the models within the block's slack
   metal-handoff-stock-timing     every register clock pin with a rising edge, func and shift,
                                  SS and FF
   metal-idle-power               idle 1.2% of full load in the cells, 3.8% with the SRAMs;
                                  cells 0.504 mW, block 2.051 mW (limits 0.6 and 2.2 mW)
   metal-power-load               54.172 mW, SRAMs 11.060 mW, leakage 1.686 mW against the
                                  release 2.1 goals of 111.4, 69.0 and 1.690 mW (the report's
                                  "before ECO" line is release 2.1, "after ECO" release 2.2)
   metal-static-drop              VDD 1.22%, VSS 1.35% (limit 2.5%)
   metal-netlist-bench            39 of 39 pass: the twelve runs and the revision run on the
                                  metal netlist from X, all ones and random seed 1 (37.9
                                  minutes at six side by side, beside sign-off)
   ============================== ===============================================================

A CI run of commit dc7f4af on a clean clone with an empty home folder
passed 42 of 42 steps in 1,384 s. It rebuilt the layout, found the start
DEF's checksum equal to release 2.1's and built a metal DEF and netlist
byte for byte equal to this run's.

9. Not checked or not met
=========================

- Release 2.2 is not signed off. Sign-off's gatesim fails on the metal
  netlist as on release 2.1's, and power, ir and the four power goals
  cannot run (the tool rows of signoff/pending). The netlist bench stands in
  for gatesim, and the metal power checks for power and ir.
- The kit has no antenna rules. The longest new piece of wire is 11.7 um
  on M4, and the most new wire on one net 45.8 um on M4 (the decode net,
  eight gate inputs).
- Bit 1's data net keeps its 3.2 um M5 run of release 2.1, and the merge
  gate's wire joins it at the run's upper end, so the net is longer than a
  new route would make it.
- The merges of the six bits that read TIELO have no timed path from the
  decode. A later revision that moves a bit to TIEHI makes that path live;
  bits 1 and 5 show its slack today (+353.7 ps at SS).
- The hand-off set of release 2.2 was built on this working build, not by a
  release run of ``make signoff`` from a clean checkout, which with the
  third configuration and its checks takes about four hours and did not
  fit in the time left. The working build's start DEF has release 2.1's
  checksum, and CI rebuilds the metal stage from a clean clone.
- Sign-off's full run and the netlist bench ran on the layout before two
  later changes that move no wire or cell: the thread-count guard of the
  layout stamps, and the README and records.
