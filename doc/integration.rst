.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Integration notes
==============================

1. Block
========

``srstrack`` is one flat hard block in ASAP7 with twelve SRAM macros along its
north edge. Its ports and registers are given in the interface document, and
its budgets in the specification, section 6.

2. Clocks and resets
====================

.. table::

   ============= =========== ===================================================================
   Signal        Period      Requirement at the chip level
   ============= =========== ===================================================================
   core_clk      709 ps      enters at the middle of the south edge
   ahb_hclk      2.0 ns      asynchronous to core_clk
   core_rst_n    .           synchronous to core_clk, launched by a register beside the south
                             edge, at most 100 ps after the clock at the block's registers
   ahb_hresetn   .           the AHB-Lite bus HRESETn, shared with the master, which drives IDLE
                             transfers until it ends; synchronous to ahb_hclk
   ============= =========== ===================================================================

Each reset has the minimum length given in the interface document, section 7.
In scan shift both clocks run at 200 MHz.

3. Ports
========

The ingress port faces the channel estimator at the west edge, the egress port
faces the beamforming weight engine at the east edge, and the AHB-Lite port,
slot strobe, clocks, resets and scan ports are on the south edge. The block is
timed with each input driven by a BUFx2 and each output loaded with 5 fF, and
with the outside delays of the specification, section 6.2, counted from the mean
clock arrival at the block's registers.

4. Power
========

VDD and VSS are fed on M9 at the points of a 50 um bump array. The block's own
static IR drop is held to 2.5% of the supply with the macro estimates of the
specification, section 7.5. The chip's grid above the block adds its own drop,
so the chip must share out its limit between the levels.

5. Scan
=======

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en``
high during shift. No chain crosses a clock domain.
