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
In scan shift both clocks run at 200 MHz from one tester clock (section 5).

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

VDD and VSS are fed on M9 at the points of a 50 um bump array (section 6.3).
The limit of static IR drop is 2.5% of the supply for each rail, from the bump
to the farthest cell. The chip's grid above the block adds its own drop to the
block's, so the two must stay within the limit together. The table below
gives the block's drop for the layout handed off, release 2.3 after the
Vt-swap ECO, and the share of the limit that this leaves for the chip's grid
and bumps. The drop comes from sign-off's drop check in run r14, with ideal
supplies at the feed points, over the full-load window of the workload at
TT.

.. table::

   ===== ============== ======================== ============================
   Rail  Limit          Block's drop, estimate   Left for the chip, estimate
   ===== ============== ======================== ============================
   VDD   2.5% (17.5 mV) 1.21% (8.4 mV)           1.29% (9.1 mV)
   VSS   2.5% (17.5 mV) 1.26% (8.8 mV)           1.24% (8.7 mV)
   ===== ============== ======================== ============================

The figures are estimates, because each SRAM draws the estimate of the
specification, section 7.5. Releases 2.1 and 2.2 drop 1.22% on VDD and
1.35% on VSS (``make static-drop``, run r12's layout), which leaves 1.28% and
1.15% for a chip built on them.

5. Scan
=======

Sixteen chains of 788 flip-flops run from ``scan_in[i]`` to
``scan_out[i]``, with ``scan_en`` high during shift. Every chain starts on a
core_clk flip-flop. Chain 15 runs 331 core_clk flip-flops, a lockup latch
(``scan_lockup_15``, open while core_clk is low) and then the 457 ahb_hclk
flip-flops, so ``scan_out[15]`` is timed on ahb_hclk.

In shift the chip must drive core_clk and ahb_hclk from one tester clock of
200 MHz with the same waveform. The shift constraints time the two clocks
together, with no exception on a scan path. The skew between the two clock
pins that the block tolerates in shift is given in the following table, from
the layout of release 2.3 after the Vt-swap ECO (``make scan-crossing`` in
run r14). A later
ahb_hclk edge eats the hold slack into the ahb_hclk flip-flops, an earlier
one their setup slack.

.. table::

   ================================================== ============ ============
   Paths from core_clk into ahb_hclk in shift mode    SS           FF
   ================================================== ============ ============
   lockup latch to the first ahb_hclk flip-flop,      +2,672.8,    +2,584.8,
   hold and setup slack                               +2,151.9 ps  +2,286.7 ps
   any path, worst hold and setup slack               +188.6,      +94.0,
                                                      +2,151.9 ps  +2,286.7 ps
   ================================================== ============ ============

The worst hold between the clocks lies on a functional path into an
ahb_hclk flip-flop's D input, which carries nothing in shift because every
scan flip-flop takes its scan input, but which the shift constraints still
time. A chip that keeps every path of the shift mode met must therefore
deliver ahb_hclk at most 94 ps after core_clk at the block's pins, and at
most 2,151 ps before it. The scan crossing alone would take up to about
half a shift period either way.

6. Hand-off set
===============

6.1 Files
---------

The hand-off set is that of release 2.3 (commit
0da467af79306b7a7dab124f051422729db10640, run r14), the layout after the
Vt-swap ECO, which ``make handoff`` builds at that commit and on the current
line. Release 2.3 is signed off: both sign-off configurations
gave SIGNOFF PASS against the release bars in run r14. Releases 2.1 and 2.2 were handed off without sign-off
(sections 6.6 and 6.7), and release 2.0 (commit
bdd7472a2907e01e9a875cc8fbcaa15fd916b507, run r11) was signed off. Each is
rebuilt from its commit (README, section Releases).

``make handoff`` collects the hand-off set in ``build/srstrack/handoff``. Every
file comes from the layout after the Vt-swap ECO (``build/srstrack/eco``),
directly or through ``make views``, and the set is generated, never
committed. The target stops when a file of the set is missing or empty, and
it refuses views written from another database. The set holds the files in
the table below, with ``MANIFEST.txt``, which lists them with the same
columns, and ``SHA256SUMS``, which holds the checksums of all of them by
relative name (``sha256sum -c SHA256SUMS`` in the folder). The corners are
those of the kit's libraries: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
and FF at 0.77 V and 0 C.

.. table::

   ==================== =========================== ======= ====== ==============================================
   File                 Kind                        Corner  Mode   Source
   ==================== =========================== ======= ====== ==============================================
   srstrack.odb         router database             .       .      ``eco/srstrack.odb``
   srstrack.def         DEF of the routed layout    .       .      ``eco/srstrack.def``
   srstrack.gds         GDS                         .       .      ``eco/srstrack.gds``
   srstrack.v           Verilog, no supply pins     .       .      ``eco/srstrack.v``
   srstrack.pg.v        Verilog, VDD and VSS pins   .       .      written by the router from the database
   srstrack.lef         LEF abstract                .       .      written by the router from the database
   srstrack.ss.lib      Liberty timing model        SS      func   the router, from the database and SS SPEF
   srstrack.tt.lib      Liberty timing model        TT      func   the router, from the database and SS SPEF
   srstrack.ff.lib      Liberty timing model        FF      func   the router, from the database and FF SPEF
   srstrack.ss.spef     SPEF                        SS, TT  .      ``eco/srstrack.ss.spef``
   srstrack.ff.spef     SPEF                        FF      .      ``eco/srstrack.ff.spef``
   srstrack.func.sdc    SDC, in ps and fF           all     func   ``constraints/srstrack.func.sdc``, reference
                                                                   registers of the layout
   srstrack.shift.sdc   SDC, in ps and fF           all     shift  ``constraints/srstrack.shift.sdc``, reference
                                                                   registers of the layout
   srstrack.spares.txt  spare cells, type and place .       .      written by the router from the database
   ==================== =========================== ======= ====== ==============================================

Both netlists hold the same cells, without fill and tap cells, and
``srstrack.pg.v`` adds VDD and VSS to the ports and to every instance, the
SRAMs included. In the GDS the cells' layouts replace their LEF views, and
the SRAMs, which the kit ships as LEF only, keep their LEF pins and outline.
The kit has one set of extraction rules, so the two SPEF files hold the same
wires and ``srstrack.ss.spef`` also serves TT. The SDC files stand alone.
The project's constraints take each port budget from a helper of its
sign-off command, which counts from the mean clock arrival at the block's
registers. ``make views`` writes that helper's result into the hand-off
copies as a reference register for each clock (``-reference_pin``), chosen
with SS and FF loaded, and the copies propagate the clocks. A comment table
at the top of each file gives the mean arrival and the reference register's
arrival at each corner. ``srstrack.spares.txt`` lists the spare cells for a
later metal-only change (specification, section 12.4).

Each timing model is written in a session that loads only its own corner. A
session that loaded SS and FF together gave the FF model the SS minimum
period and some SS setup times. The models are written from the functional
SDC without its ``set_driving_cell`` lines, so the chip's own drivers set the
input slews, and with ``scan_en`` free, so the scan ports carry arcs too.
Inputs that no logic reads (``ingress_tdata`` bits 255 to 212, ``ahb_hwdata``
bits 31 to 10 and ``ahb_htrans[0]``) and the constant ``egress_tdata`` bits
255 to 244 carry no arcs.

``make views-check`` reads the abstract back in OpenROAD and the models in
OpenSTA, not in the tool that wrote them. It fails unless the pins and
directions of the LEF and of each model match the netlist's ports, each model
has the clock pins, setup and hold arcs on every stream input that is read
and a clock-to-output arc on every stream output that is not constant, and
the clock-to-output times and minimum periods fall from SS to TT to FF.

6.2 Outline and pins
--------------------

The abstract is a macro of class BLOCK, 241.488 um wide and 162.54 um high,
with its origin at the lower left corner, as the DEF gives it (``DIEAREA
( 0 0 ) ( 241488 162540 )`` at 1000 units per micron). The twelve SRAMs line
the north edge, which has no pins. M1 to M9 are blocked over the whole
outline, so the chip reaches the block only at its edge pins and its M9
supply straps. Every signal pin is a shape of 0.024 um by 0.084 um at the
edge, placed as the following table gives for the layout of run r11. The
pin placement of the flow places each group where its logic stands, so the
pins of release 2.0 differ from those of releases 1.0 and 1.1 (core_clk and
the edges stay), and the chip must take them from the LEF of the set.

.. table::

   ============================================================ ====== ===== ==================
   Ports                                                        Edge   Layer Span (um)
   ============================================================ ====== ===== ==================
   ingress_tvalid, ingress_tready, ingress_tdata[211:0]         west   M4    y 12.0 to 73.5
   ingress_tdata[255:212], not read                             west   M4    y 2.2 to 74.8
   egress_tvalid, egress_tready, egress_tlast, egress_tdata     east   M4    y 15.4 to 73.2
   scan_en                                                      south  M5    x 131.4
   core_clk                                                     south  M5    x 120.7
   AHB-Lite port with ahb_hclk and ahb_hresetn                  south  M5    x 77.6 to 146.3
   slot_strobe                                                  south  M5    x 119.2
   core_rst_n                                                   south  M5    x 88.7
   scan_in, scan_out                                            south  M5    x 8.5 to 221.3
   ahb_hwdata[31:10] and ahb_htrans[0], not read                south  M5    x 0.8 to 240.7
   ============================================================ ====== ===== ==================

6.3 Supply
----------

VDD and VSS are pins of the abstract on M9 alone. Each net is a set of straps
1.6 um wide that run from y = 2.1 um to y = 160.4 um, and the two nets
alternate every 2.7 um, as listed below.

.. table::

   ===== ======= ======================= ===========
   Net   Straps  First strap center (um) Pitch (um)
   ===== ======= ======================= ===========
   VDD   43      x 7.56                  5.4
   VSS   44      x 4.86                  5.4
   ===== ======= ======================= ===========

The block is fed at the points of a 50 um bump array, each on the M9 strap of
its net nearest to the bump (``signoff/srstrack.power.toml``, plan, section
7.5). VDD bumps stand at x = 25 + 50i um and VSS bumps 25 um east of them,
both at y = 25, 75 and 125 um, which gives the feed points below. VSS has 12
points against 15 for VDD, so each of them carries more current.

.. table::

   ===== ====================================== ================
   Net   x (um)                                 y (um)
   ===== ====================================== ================
   VDD   23.76, 72.36, 126.36, 174.96, 223.56   25, 75, 125
   VSS   48.06, 102.06, 150.66, 199.26          25, 75, 125
   ===== ====================================== ================

The block's drop at these feed points, and the share of the drop limit that
it leaves for the chip's grid and bumps, are given in section 4.

6.4 Clocks and resets
---------------------

The needs of section 2 hold for the set. The models carry the block's clock
trees as clock tree path arcs, and their setup, hold and clock-to-output arcs
count from the clock at the block's pins, with the insertion included. The
block's port budgets count instead from the arrival at a register near the
mean of each tree, which the SDC helper picks as its reference. The table
below gives, for each clock, the minimum period of the SS model, the early
and late insertion that the models hold for a rising edge at zero slew, and
the early and late arrival at the reference register in the block, all in ps,
for the hand-off set of the release 2.0 flow (run r11). The root clock gate
adds about 40 ps to core_clk's insertion against release 1.1.

.. table::

   ========= ======= =========== =============== =============== =============== ===============
   Clock     Period  Min. period Insertion, SS   Insertion, FF   Reference, SS   Reference, FF
   ========= ======= =========== =============== =============== =============== ===============
   core_clk  709     697.0       226.0 to 277.5  137.7 to 168.4  229.7 to 274.1  140.1 to 164.9
   ahb_hclk  2000    863.2       104.9 to 118.0  62.8 to 72.0    103.4 to 119.9  61.9 to 73.6
   ========= ======= =========== =============== =============== =============== ===============

A neighbour of the block meets its budget of the specification when it is
timed against the clock at the reference register, which is the arrival at
the block's clock pin plus the reference figure of the table.

The models leave out the ``set_max_delay`` bounds that the block's SDC puts
on paths between core_clk and ahb_hclk. The chip must therefore declare the
two clocks asynchronous, and the block's own sign-off covers the crossings
inside it. The bounds must not be set on the model instead. Each setup arc of
the model holds the insertion of its capturing clock, which
``-ignore_clock_latency`` cannot take out, so ahb_hresetn read about 200 ps
more setup slack at SS in the model than in the block with the bounds set.

6.5 Scan
--------

Sixteen chains, stitched by location in the layout, run from ``scan_in[i]``
to ``scan_out[i]``. Their lengths, as read from the DEF of the set, are given
in the following table (12,603 scan flip-flops in all).

.. table::

   ========== ========== =================
   Chains     Clock      Flip-flops each
   ========== ========== =================
   0 to 14    core_clk   787 or 788
   15         core_clk,  331 core_clk, then
              ahb_hclk   457 ahb_hclk
   ========== ========== =================

In shift mode (``srstrack.shift.sdc``) both clocks run at 200 MHz from one
tester clock, and scan enable is held high on the SE pins of the scan
flip-flops, so every scan flip-flop takes its scan input. The clock gates'
SE pins are left free. A gate whose SE is known to be high passes only the
falling clock edge in OpenSTA as installed, because the kit's ICG models
keep the rising arc only while "ENA or SE" is unknown. The chip must hold
the net that drives scan_en high in shift in the same way, on the scan
flip-flops and not on the block's port. In functional mode scan_en must be
held low. The models keep the scan_en arcs for shift mode, so in functional
mode the chip must leave them untimed, for example with a false path from
the net that drives the block's scan_en.

``make handoff-stock-timing`` reads only the netlist, the SPEF and the SDC
of each mode of the set in OpenSTA as installed, one corner in a session, in
a mount namespace that hides the sign-off command's files, the checkout and
the build. It fails unless the constraints read without an error and every
core_clk and ahb_hclk register clock pin has a rising-edge arrival, the
lockup latch included and the spare flip-flops, whose clocks are tied off,
counted apart. On the set of run r14 it passed in both modes at SS and FF:
12,164 core_clk and 457 ahb_hclk register clock pins with a rising edge,
none without, no register unclocked and 120 spare flip-flops counted apart. On the release
2.0 set it fails with 495 pins without a rising edge in functional mode and
12,550 in shift mode.

6.6 Sign-off state of release 2.1
---------------------------------

This section applies to release 2.1 and to release 2.2 on its base layers.
The release 2.3 netlists pass the three checks below in the same simulator,
and the stand-ins are no longer run by ``make signoff``.

Sign-off ran on release 2.1 in run r12 and passed every check but the three
in the following table, which fail in the simulator that sign-off builds its
bench with (Verilator 5.046), not in the netlists. The power goals and the
record's power figures, which come from the power check, are open with
them. An own check of the project stands in for each.

.. table::

   ========== ============================ =================================== ==========================================
   Check      What it needs                Stand-in                            Result of the stand-in (run r12's layout)
   ========== ============================ =================================== ==========================================
   gatesim    the bench on the synthesized ``make netlist-bench``: the twelve  60 of 60 pass: 12 on each of the
              and final netlists, from     bench runs in the project's         synthesized, final and ECO netlists
              three random starts and all  simulator                           from X, and 12 on the ECO netlist from
              ones                                                             all ones and from random seed 1
   power      the workload on the final    ``make power-load``: full-load      54.17 mW (goal 111.4), SRAMs 11.06 mW
              netlist in that simulator    power at TT in OpenSTA from the     (goal 69.0), leakage 1.686 mW (goal
                                           project's simulator's activity      1.690)
   ir         the power check's activity   ``make static-drop``: static drop   VDD 1.22%, VSS 1.35% (limit 2.5%)
                                           of both rails in OpenROAD at that
                                           activity
   ========== ============================ =================================== ==========================================

A chip team that simulates the block's netlist in Verilator 5.046 with a
bench like the block's can meet the same fault. The netlist's AHB-Lite size
and alignment decode of ahb_hsize and ahb_haddr[1:0] (an OR5 in the
synthesized netlist) is read directly, through one inverter, by the gate at
the D input of the register ``ahb_regs.data_valid`` and by one NAND2. When
the bench drives the block's ports through a virtual interface and one of
its clock processes waits on a delay computed from a variable, the generated
model samples the AHB-Lite registers in its active region and computes that
decode in its settling code only. The decode then keeps its value from time
zero, and every AHB-Lite transfer gets an ERROR response. In release 2.0 the
decode first met a register-driven term in an AO21, and the model
recomputed that gate after every clock edge. Verilator 5.032 passed the
twelve runs on the release 2.1 synthesized netlist with the same bench and
options. ``tests/simulator_fault`` holds a 50-line reduction (``make
simulator-fault``), and the project's simulator runs the same netlists and
bench without the fault.

6.7 Release 2.2
---------------

Release 2.2 is release 2.1 with a read-only REVISION register at 0x0FC
(interface, section 5), made in metal alone: its base layers are release
2.1's, and only M2, V1, V2, M3, V3 and M4 differ (specification, section
13). A chip built on release 2.1's base layers takes release 2.2 by those
six masks. ``make metal-handoff`` collects its set in
``build/srstrack/metal/handoff`` from the metal layout
(``build/srstrack/metal``), with the files of section 6.1 and two more,
listed in the following table. ``srstrack.spares.txt`` then lists only the
1,292 spares that stay free.

.. table::

   ===================== ===================================== ===============================================
   File                  Kind                                  Source
   ===================== ===================================== ===============================================
   srstrack.changes.txt  spare cells used, with their tie      the metal stage's change list: instance, cell,
                         cells                                 cluster and function of each of the 28 cells
   srstrack.masks.txt    masks changed against release 2.1     the two GDS files compared layer by layer, and
                                                               their cell layouts cell by cell
   ===================== ===================================== ===============================================

The merge gates lengthen the read paths to ahb_hrdata[7:0] by up to
131.6 ps at SS, which leaves +196.2 ps inside the AHB-Lite budget, and the
new paths from the address and data-phase registers have +353.7 ps. Every
other port's timing is as in release 2.1. Release 2.2 is not signed off,
for the tool rows of section 6.6, and the same stand-ins pass on it
(runs/r13_release_2_2.rst).

6.8 Release 2.3
---------------

Release 2.3 is laid out again from its RTL, which mends the resets across
the clock crossings and holds REVISION (0x23). Its hand-off set has the
files of section 6.1, and every mask differs from release 2.1's and 2.2's.
After a core reset the core keeps ingress_tready low until the control word
sent again has arrived, which takes at most 10 running ahb_hclk cycles once
ahb_hclk runs (interface, section 7). A chip that stops ahb_hclk while it
resets the core must therefore expect no estimate to be accepted until
ahb_hclk runs again. No port, pin, view or constraint of the set changes
its form.

7. Port timing of the models
============================

``make handoff-timing`` compares the worst slack at each port of the flat
block with that of its Liberty model, and writes the table to
``build/srstrack/handoff/port_timing.rpt``. The block is timed in the router
on ``srstrack.odb`` with its SPEF, and the model in OpenSTA as the only
instance of a wrapper with the block's ports. Setup is compared at SS and
hold at FF, each corner in a session of its own, at every input and output
that has a budget. Both sides read the SDC that the models were written
from, the functional one without ``set_driving_cell``, with scan_en held low
by its case analysis. The comparison follows sections 6.4 and 6.5 in three
ways:

1. Both sides declare core_clk and ahb_hclk asynchronous, so each port is
   timed against its own clock.
2. The model's arcs count from its clock pins and the block's budgets from
   the reference register, so every port delay in the wrapper is moved by
   the reference arrival that the block session measures, late for ``-max``
   and early for ``-min``.
3. The model's scan_en arcs are cut with a false path. With scan_en held low
   OpenSTA still gives that port a slack (-284 ps at SS) that no path report
   shows.

A timing model has no clock path inside it, so it cannot share one with
the reference register. Where a launching register shares part of its clock
path with the reference register, the block credits that part (clock
reconvergence pessimism removal) and the model does not. The check therefore
holds the model to the block's slack without that credit. A port group fails
when the slack of one of its ports then differs between block and model by
more than 2% of the period of its clock, as the sign-off's record check
allows for its figures (14.2 ps for core_clk and 40 ps for ahb_hclk), or when
the model gives any port more slack than the block by more than that. The
check also fails when a port is timed on one side only or a line of a session
can't be read. Inputs that no logic reads, the constant egress bits and
scan_en are untimed on both sides. A copy of the SS model whose setup arc at
ingress_tvalid was moved by 50 ps failed at that port with a difference of
50.0 ps (the fault ``shifted_model_arc`` of the sign-off configuration after
the ECO).

The hand-off set of the release 2.0 flow (run r11, the working build of the
same commit with the port groups of the current check) gave the worst slacks
below, in ps. The credit is the largest clock-path credit of the group, and
the difference is the largest one between model and block without it.

.. table::

   ================ ========= ======== ======== ======== ======== ====== ====== =======
   Port group       Clock     SS setup SS setup FF hold  FF hold  Credit Diff.  Verdict
                              block    model    block    model
   ================ ========= ======== ======== ======== ======== ====== ====== =======
   ingress in       core_clk  31.5     31.5     20.1     20.1     0.0    -0.4   pass
   ingress_tready   core_clk  36.9     36.8     27.8     26.5     1.3    -0.1   pass
   egress_tready    core_clk  34.9     34.9     23.4     23.4     0.0    -0.0   pass
   egress out       core_clk  25.6     11.1     38.6     29.1     15.0   -0.8   pass
   slot_strobe      core_clk  69.7     69.7     34.2     34.2     0.0    -0.0   pass
   core_rst_n       core_clk  36.2     36.2     35.1     35.1     0.0    -0.0   pass
   ahb_hresetn      ahb_hclk  637.5    637.5    20.3     20.3     0.0    -0.0   pass
   AHB-Lite in      ahb_hclk  647.8    647.6    9.8      9.8      0.0    -0.2   pass
   AHB-Lite out     ahb_hclk  248.6    244.7    75.8     74.0     8.8    -1.1   pass
   scan_in          core_clk  160.6    160.6    10.9     10.9     0.0    -0.0   pass
   scan_out[0:14]   core_clk  153.1    138.6    27.1     21.8     15.0   -0.8   pass
   scan_out[15]     ahb_hclk  893.2    890.2    73.4     71.7     3.0    -0.0   pass
   ================ ========= ======== ======== ======== ======== ====== ====== =======

The hand-off set of release 2.1 (run r12) passed the same check with
every difference without the credit within 0.8 ps. Its thinnest figures are
+26.9 ps of setup at the egress outputs in the model (+30.5 ps in the block)
and +8.2 ps of hold at FF on the AHB-Lite inputs.

Without the credit every port of release 2.0 agrees within 1.1 ps. With it the model reads
up to 15.3 ps less slack than the block, at the egress outputs in setup at
SS, so the model is the pessimistic side. Its thinnest figure is +11.1 ps of
setup at the egress outputs, against +25.6 ps in the block.

8. Chip-level checks
====================

The models serve the chip's timing at its own level. The chip must also
check the following, with the block's netlist and SPEF in place of the model
where the check is flat.

1. Hold at FF, flat, into and inside the block, with the chip's own clock
   arrival at core_clk and ahb_hclk. On this kit flat timing within a larger
   design read hold 4 to 6 ps worse than the block alone. The block's
   thinnest port hold at FF is +8.2 ps, on the AHB-Lite inputs, and its
   worst internal hold at FF is +7.6 ps (sign-off, run r12).
2. Output loads. The outputs are timed with the loads of section 3 and a
   150 ps transition limit. A heavier load must be timed again, from the
   model or flat.
3. Static drop. The chip's grid and bumps above the block, fed at the points
   of section 6.3, must drop no more than the share that section 4 leaves for
   the chip, because their drop adds to the block's.
4. Constraints. In functional mode core_clk and ahb_hclk are asynchronous, and scan_en is held
   low and left untimed in functional mode (sections 6.4 and 6.5).
5. Scan shift. core_clk and ahb_hclk come from one tester clock, and scan
   enable is held on the scan flip-flops' SE pins, not on the block's port
   (sections 5 and 6.5).
6. core_clk keeps running. The block stops its own tree at the root while it
   is quiet (specification, section 11) and needs the clock at its port to
   wake.
