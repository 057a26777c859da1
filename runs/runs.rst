.. ----------------------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ----------------------------------------------------------------------------

==========
Runs
==========

Each row is one run of the flow at full size, with the commit whose files it
ran and the record that says what it decided. Setup figures are at SS in the
functional mode with 5% derates and the locked uncertainty. Before the clock
tree they use ideal clocks. Hold is the worst at FF, overflow is that of global
routing, and the DRC count is that of sign-off's deck (the router left no
marker). Figures appear once a run reaches the stage that measures them, and
a dot marks a stage not reached.

.. table::

   ===== ========= ============ ========= ========= ======= ========== ====== ============ ==============================
   Run   Commit    Stage        WNS (ps)  TNS (ps)  Hold    Overflow   DRC    Cell area    Record
   ===== ========= ============ ========= ========= ======= ========== ====== ============ ==============================
   r01   8789d4a   synthesis    -332      .         .       .          .      unit only    r01_coefficient.rst
   r02   e462763   placement    +2.2      0         .       .          .      11,315 um2   r02_placement.rst
   r03   7d9e10d   placement    +6.6      0         .       .          .      10,554 um2   r03_placement_coefficient.rst
   r04   5000047   GDS          +13.3     0         +10.3   0          66     11,585 um2   r04_routed.rst
   r05   fc4a182   sign-off     +20.3     0         +10.3   0          0      11,497 um2   r05_signoff.rst
   r06   69f0b09   power, ir    +12.9     0         +3.8    0          .      11,592 um2   r06_power_grid.rst
   r07   baf2007   ECO          +16.9     0         +3.9    0          0      11,541 um2   r07_vt_swap.rst
   r08   90a82c3   ECO          +16.9     0         +10.3   0          0      11,692 um2   r08_hold_margin.rst
   r09   75c4cd2   release      +14.2     0         +12.0   0          0      11,574 um2   r09_release.rst
   r10   fa3bc77   release 1.1  +12.1     0         +10.8   .          0      11,579 um2   r10_release_1_1.rst
   r11   bdd7472   release 2.0  +14.6     0         +7.8    0          0      11,318 um2   r11_release_2_0.rst
   ===== ========= ============ ========= ========= ======= ========== ====== ============ ==============================

The RTL was frozen at commit d9ba6ee, after run r05 had passed coverage and
mutants on it, and changed twice since for a finding (r09). runs/signoff.csv
is generated: sign-off's ``--record`` wrote it for both configurations from
the layout of run r09, and the release run compared against it. Run r09's
layout after the Vt-swap ECO is release 1.0, and it is signed off. Run r10
adds the SRAM clock gates to that layout as a functional ECO (release 1.1).
Its ECO routes only the nets that it changes, so it has no global route and
no overflow figure, and its rows of runs/signoff.csv were recorded from the
working build of the same flow before the release run. Run r11 builds release 2.0,
whose RTL stops the core clock at its root while the block is quiet, from
synthesis, and runs/signoff.csv holds its figures for both configurations,
recorded from the working build of the same flow before the release run.
