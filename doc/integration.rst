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
timed with each input driven by a BUFx2, with the outside delays of the
specification, section 6.2, counted from the mean clock arrival at the block's
registers, and with these output loads:

.. table::

   ========================================================= =========
   Outputs                                                   Load
   ========================================================= =========
   ingress_tready, scan_out                                  5 fF
   egress_tvalid, egress_tdata, egress_tlast                 10 fF
   ahb_hreadyout, ahb_hresp, ahb_hrdata                      10 fF
   ========================================================= =========

A chip that loads an output more heavily must time that port again from the
block's Liberty model.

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

6. Views
========

The views of the block are written from the layout after the Vt-swap ECO
(``build/srstrack/eco``) by ``make views`` into ``build/srstrack/views``, as
the table below lists. The GDS of that layout is
``build/srstrack/eco/srstrack.gds``. The corners are those
of the kit's libraries, SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF
at 0.77 V and 0 C.

.. table::

   ===================== ========= ======= ==================================================
   File                  Format    Corner  Use
   ===================== ========= ======= ==================================================
   srstrack.lef          LEF       .       abstract for the chip's placement and routing,
                                           241.488 um by 162.54 um, with the signal pins on
                                           M4 and M5 at the edges, VDD and VSS on M9 straps,
                                           and M1 to M9 blocked over the whole block
   srstrack.ss.lib       Liberty   SS      timing model for setup at the chip level
   srstrack.tt.lib       Liberty   TT      timing model for typical estimates
   srstrack.ff.lib       Liberty   FF      timing model for hold at the chip level
   srstrack.v            Verilog   .       final netlist without fill, tap cells or supply
                                           pins, for flat timing and equivalence checks
   srstrack.ss.spef      SPEF      SS      parasitics of the final netlist
   srstrack.ff.spef      SPEF      FF      parasitics of the final netlist
   srstrack.func.sdc     SDC       .       functional constraints of the block, in ps and fF
   srstrack.shift.sdc    SDC       .       scan shift constraints of the block
   ===================== ========= ======= ==================================================

Each timing model is written in a session that loads only its own corner,
from the extracted layout. A session that loaded SS and FF together gave the
FF model the SS minimum period and some SS setup times. The models include
the block's clock tree as clock tree path arcs on core_clk and ahb_hclk, and
the chip's tree must allow for that insertion delay. They are written
without the block's ``set_driving_cell``, so the chip's own drivers set the
input slews, and with ``scan_en`` free, so the scan ports carry arcs too.

The models leave out the bounds that the block's SDC sets on paths between
core_clk and ahb_hclk. The chip must therefore declare the two clocks
asynchronous, or the reset paths into the other domain's synchronizers are
timed as single-cycle paths. Inputs that no logic reads (``ingress_tdata``
bits 255 to 212, ``ahb_hwdata`` bits 31 to 10 and ``ahb_htrans[0]``) and
the constant ``egress_tdata`` bits 255 to 244 carry no arcs.

The kit has one set of extraction rules, so both SPEF files hold the same
wires and the TT model is written with them. The SDC files source the
sign-off helper ``/opt/signoff/sdc.tcl``, which counts the port budgets from
the mean clock arrival at the block's registers.

Hold at FF is the block's thinnest margin, +10.3 ps in sign-off (run r08),
on a scan input path in functional mode. Flat timing at the chip level can
read hold a few picoseconds worse than the block alone, so hold into and
inside the block must be checked at the chip level with the chip's own
clock arrival at core_clk.

``make views-check`` reads the views back with OpenROAD and OpenSTA. It fails
unless the pins and directions of the LEF and of each model match the
netlist's ports, each model has the clock pins, setup and hold arcs on every
stream input that is read and a clock-to-output arc on every stream output
that is not constant, and the clock-to-output times and minimum periods fall
from SS to TT to FF. ``make views VIEWS_SOURCE=DB`` writes the views of
another database, such as the final one before the ECO, whose netlist and
SPEF files must stand beside it under the same name.
