.. ----------------------------------------------------------------------------
.. r08_hold_margin.rst  Hold margin and sign-off of the hand-off layout
.. ----------------------------------------------------------------------------

====================================================
r08: hold margin and sign-off of the hand-off layout
====================================================

Run r07 signed off with 3.9 ps of hold at FF, on a scan input path in
functional mode. Flat timing at the chip level can read hold a few
picoseconds worse than the block alone, so the repair on the routed wires
now keeps 8 ps instead of 2 (commit 90a82c3). The layout was rebuilt from
the floorplan to GDS and through the Vt-swap ECO with 8 threads, and both
sign-off configurations were run whole with ``--record``.

The configuration after the ECO signed off:

::

   PASS  frozen       23 of 23 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS srstrack_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.016868 ns (at least 0)
   hold/func/FF: 0.010319 ns (at least 0), ingress.gen_skid[1].entry_data[60]$_DFF_P_/QN
                 to ingress.gen_skid[0].entry_data[60]$_DFF_P_/SI
   drop/VDD: 1.4781 % (at most 2.5)
   drop/VSS: 1.6447 % (at most 2.5)
   leakage_power_mw: 1.6497 (at most 1.69)

The configuration before the ECO passed 26 checks, and its drc and lvs
checks failed because the run read a GDS of the r07 layout: the build
folder had been copied from a scratch build that ran the flow and the ECO
but did not stream the final GDS again. Both checks were then run again on
the GDS streamed from this layout (``--only drc,lvs``), and both passed:

::

   PASS  lvs          7 of 7 items passed, 162 s
   PASS  drc          3 of 3 items passed, 623 s

.. table::

   ================================= ============== ==============
   Figure                            r07            r08
   ================================= ============== ==============
   hold slack, FF (sign-off)         +3.9 ps        +10.3 ps
   hold slack, SS (sign-off)         +28.7 ps       +34.1 ps
   setup slack, SS (sign-off)        +16.9 ps       +16.9 ps
   cell area                         11,541 um2     11,692 um2
   RVT share after the ECO           62.6%          63.5%
   SLVT share before, after the ECO  21.8%, 9.6%    21.3%, 9.4%
   leakage at TT before the ECO      1.738 mW       1.739 mW
   leakage at TT after the ECO       1.649 mW       1.650 mW
   power, full-load window           110.1 mW       110.3 mW
   idle against full load, cells     6.9%           6.9%
   ================================= ============== ==============

The own checks were run on the layout after the ECO and passed: Vt mix,
gated share (97.9%), idle power, the views, and the clock tree (insertion
284 ps at SS and 198 ps at FF, skew 26.6 ps and 48.6 ps). The ECO was run a
second time in the main build folder and gave the same DEF and netlist,
byte for byte, as the one signed off.
