.. ----------------------------------------------------------------------------
.. r07_vt_swap.rst  Vt-swap ECO and sign-off of the hand-off layout
.. ----------------------------------------------------------------------------

====================================================
r07: Vt-swap ECO and sign-off of the hand-off layout
====================================================

The layout of r06 (commit 69f0b09) had 53.6% RVT, 24.5% LVT and 21.8%
SLVT cells, and the SLVT cells carried most of the standard cells' leakage.
The Vt-swap ECO (``make eco``, commit baf2007) was run on its final database
with 8 threads. It swapped 9,347 SLVT cells to LVT and then 6,809 cells to
RVT, 16,156 in all, with no cell moved and no wire changed. Sign-off's
``frozen`` check counted 13,340 cells resized against the final DEF (a cell
swapped twice counts once) and no other change.

Both sign-off configurations were then run whole with 8 threads. The
configuration of the layout before the ECO passed every check but
``record``, whose core area and wire length still held the figures of r05
(the rows beside the macro row were removed in r06). Those two figures were
recorded again with ``--only placement,routing --record``. The configuration
of the layout after the ECO, ``signoff/srstrack_eco.toml``, was run with
``--record`` and signed off.

::

   PASS  frozen       23 of 23 items passed, 238 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  routing      6 of 6 items passed, 662 s
   PASS  power        4 of 4 items passed, 816 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS srstrack_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS: 0.016863 ns (at least 0)
   hold/func/FF: 0.003861 ns (at least 0), estimate_buffer.gen_record[6].record_coefficient[17]$_DFF_P_/QN
                 to egress.gen_entry[1].entry_data[239]$_DFF_P_/SI
   drop/VDD: 1.4777 % (at most 2.5)
   drop/VSS: 1.64 % (at most 2.5)
   leakage_power_mw: 1.6494 (at most 1.69)

The project's own checks were run on the database after the ECO: ``make
eco-vt-mix``, ``eco-gated-share``, ``idle-power`` and ``views-check`` all
passed.

.. table::

   ================================= ============== ==============
   Figure                            before the ECO after the ECO
   ================================= ============== ==============
   RVT share                         53.6%          62.6%
   LVT share                         24.5%          27.9%
   SLVT share                        21.8%          9.6%
   leakage at TT (sign-off)          1.738 mW       1.649 mW
   cell leakage at TT (sign-off)     0.191 mW       0.102 mW
   cell leakage at SS (flow)         1.150 mW       0.716 mW
   setup slack, SS (sign-off)        +16.9 ps       +16.9 ps
   hold slack, FF (sign-off)         +3.9 ps        +3.9 ps
   power, full-load window           110.7 mW       110.1 mW
   idle against full load, cells     .              6.9% (2.91 of 41.88 mW)
   gated flip-flops                  97.9%          97.9%
   ================================= ============== ==============

The cell leakage before the ECO is sign-off's leakage less the SRAMs' fixed
1.547 mW. Hold at FF is the weakest margin of the block at 3.9 ps, on a scan
input path in functional mode, and it did not change in the ECO, which
keeps every hold slack at its start or 5 ps. A chip that times the block
flat may read hold a few picoseconds worse than the block alone, so the
integration notes ask for hold to be checked at the chip level. With the
SRAMs counted, idle power is 56.1% of full load, because the SRAM Liberty
charges its clock pin on every edge whether the macro is enabled or not.
The specification limits the standard cells' share, which is 6.9%.

Not run here: the Vt swap in the other order (RVT first), which an earlier
trial on the layout of r05 showed to reach more RVT but a third more cell
leakage.
