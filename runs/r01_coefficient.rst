.. ----------------------------------------------------------------------------
.. r01_coefficient.rst  Coefficient unit against 709 ps
.. ----------------------------------------------------------------------------

===========================================
r01: coefficient unit at seven cycles
===========================================

The coefficient unit was first built with seven cycles from the accumulator
word to the coefficient, as planned, and synthesized alone at SS with RVT and
LVT cells against 90% of the period. It was bit-exact in its unit bench
(210,015 results) but missed timing.

.. table::

   ================================ ============= ===================== ==================
   Unit                             Cells         Estimated slack       Ideal worst slack
   ================================ ============= ===================== ==================
   lane (target 85%)                6,814         +86 ps                -30 ps (input)
   accumulator, four lanes (80%)    4,727         +145 ps               +72 ps
   coefficient (90%)                20,910        -166 ps               -332 ps
   ================================ ============= ===================== ==================

Cause. One 30-bit compare-subtract step of the divider takes about 300 ps at SS,
not the 190 ps that the plan assumed, so only two quotient bits fit in a stage.
One projection of the bound (u Cj + v Sj with the u/4096 term) alone left 28 ps,
and eight in parallel missed by 173 ps, so the bound needs two stages. The
logic came to about 4.0 ns against 3.9 ns in seven stages.

Fix. The coefficient takes nine cycles and the write-back moves from cycle 12
to cycle 14, which is still within the limit of 14 cycles from read to
write-back. The scoreboard grows to seven slots, a repeated entry issues every
14 cycles, and the walk figure stays within its goal (2,079 cycles against
2,080, bench run test=workload). A seven-cycle design would also have left no
slack for the Vt swap on these paths.

Not checked here: the whole block at this stage, and the lanes' input paths,
which synthesis left unbuffered.
