.. ----------------------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ----------------------------------------------------------------------------

==========
Runs
==========

Each row is one run of the flow at full size, with the commit whose files it
ran and the record that says what it decided. Setup figures are at SS in the
functional mode with 5% derates and the locked uncertainty. Before the clock
tree they use ideal clocks. Hold, overflow and DRC count appear once a run
reaches the stage that measures them, and a dash marks a stage not reached.

.. table::

   ===== ========= ============ ========= ========= ======= ========== ====== ============ ==============================
   Run   Commit    Stage        WNS (ps)  TNS (ps)  Hold    Overflow   DRC    Cell area    Record
   ===== ========= ============ ========= ========= ======= ========== ====== ============ ==============================
   r01   8789d4a   synthesis    -332      .         .       .          .      unit only    r01_coefficient.rst
   r02   e462763   placement    +2.2      0         .       .          .      11,315 um2   r02_placement.rst
   r03   7d9e10d   placement    +6.6      0         .       .          .      10,554 um2   r03_placement_coefficient.rst
   ===== ========= ============ ========= ========= ======= ========== ====== ============ ==============================
