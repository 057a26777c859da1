.. ----------------------------------------------------------------------------
.. plan.rst  Specification with floorplan and clocking
.. ----------------------------------------------------------------------------

=====================================
Antisana-SRSTrack specification
=====================================

1. Design
=========

Antisana-SRSTrack tracks the uplink channel of 32 users on 32 subbands for one
group of eight antennas of a 64T64R radio unit, which carries eight instances.
Each of its 1,024 entries holds eight complex samples, a lag-one correlation
accumulator, a power accumulator, a prediction coefficient and the slot of its
last sounding. Estimates from the channel estimator overwrite their entries and
update the accumulators. On each slot strobe the block walks every entry, sets
its coefficient from its accumulators, advances the entries that were not
sounded in the slot by coefficient times state, and streams all of them to the
beamforming weight engine.

The block is one flat level, ``srstrack``, in ASAP7. It closes at 709 ps
(1.41 GHz, the baseband clock) at SS, 0.63 V and 100 C, with hold also at FF.
Ports, formats, registers and the ordering rules are given in the interface
document (Antisana-SRSTrack interface). This document gives the structure,
the pipeline, the memories, the floorplan, the clocks and the budgets that the
implementation follows.

2. Structure
============

2.1 Units
---------

Each unit is one module in its own file. SRAMs, clock gates and synchronizers
stand behind wrappers (``sram_256x128``, ``sram_256x64``, ``clock_gate``,
``synchronizer``).

.. table::

   ================ ==============================================================================
   Unit             Function
   ================ ==============================================================================
   ingress          AXI4-Stream slave, two-entry skid buffer, slot check, ingress register
   scoreboard       one slot for each operation in flight, same-cycle compare of the ingress tag
   sequencer        slot counter, strobe capture, drain, walk counter, clearing sweep, issue
   bank (x4)        three macros of one bank with their capture and write registers
   crossbar         bank and antenna-group select into the lanes, write-back word to the banks
   lane (x LANES)   one antenna a cycle: advance and sounding products on their own multipliers
   accumulator      sums over lanes and cycles, forgetting update
   coefficient      bound B, divisor D, pipelined divider for the I and then the Q part
   egress           eight-word FIFO, credit count, AXI4-Stream master
   ahb_regs         AHB-Lite slave and registers on ahb_hclk
   cdc              handshake crossings of control, read-back and status, reset synchronizers
   ================ ==============================================================================

2.2 Lane count
--------------

``LANES`` sets the number of lanes, 4 as built and 2 as the accepted lower
value. An entry spends N = 8 / LANES cycles in the lanes, operations issue every
N cycles, and the write-back falls in cycle 14. At two lanes the last antenna
group reaches the lanes in cycle 6 and the accumulator's result is ready in
cycle 12, as the coefficient's is, so the write-back stays in cycle 14 and the
read to write-back stays at 14 cycles. Cycle 14 is not an issue phase at two
lanes, so an operation held off by the write-back of its entry issues in
cycle 16, and one entry can be sounded every 16 cycles instead of 14. The
limits of a walk and of 1,024 distinct estimates double. The interface
document gives the figures of both lane counts (section 4.6).

3. Pipeline
===========

An operation is a read-modify-write of one entry: a sounding, a walk step, a
read-back (which never writes) or a clearing write. The table gives the cycles
at four lanes, counted from issue.

.. table::

   ======= ==========================================================================
   Cycle   Work
   ======= ==========================================================================
   0       ingress tag against the scoreboard, arbitration, issue register
   1       address from the issue register to every bank's pins, SRAM read
   2       read data (218 ps) into the bank's capture register at its pins
   3, 4    crossbar into the lane registers, antennas 0 to 3 and then 4 to 7;
           accumulator word to the accumulator and coefficient units in cycle 3
   4 to 6  lane multipliers in three stages for each antenna group
   7, 8    rounding and saturation of advanced samples, lane sums
   4 to 12 bound B in two stages, divisor, divider, rounding
   9, 10   forgetting update in two stages
   13      write-back word assembly, registered beside each bank
   14      SRAM write of state and accumulator words
   ======= ==========================================================================

Operations issue on a fixed phase every second cycle, and each writes 13 cycles
after it reads, so the read-to-write-back takes 14 cycles with the SRAM read and
write included, the limit of the requirements. Reads fall on odd cycles and
writes on even ones, and a single-ported macro never sees a read and a write in
one cycle. The scoreboard holds one slot for each operation between issue and
write-back, seven at four lanes.

An operation on an entry that is in flight issues in the cycle of the earlier
operation's write-back, whose result its read (one cycle later) sees. No bypass
is needed.

The coefficient sets the length. At SS one 30-bit compare-subtract step with a
carry-propagating adder takes about 300 ps, and a design of seven cycles built
that way missed 709 ps by 150 to 330 ps (run r01). The coefficient unit now
takes nine cycles. Cycle 4 takes the magnitudes and scales u, v and P so that
the leading one of max(P, u) sits near bit 25. Cycles 5 and 6 form the eight
projections and the bound B. Cycle 7 takes D = max(P, B) and the first
quotient digit. The divider is radix 2 with its remainder kept in carry-save
form, so a step needs no carry propagation, and two units of three steps,
each used twice (operations are at least two cycles apart), give the remaining
digits in cycles 8 to 11. Cycle 12 resolves the last digit and the sign. The
unit alone has a minimum period of about 645 ps, and the block met 709 ps
with +20.3 ps of setup slack after routing (run r05).

The state, coefficient and write-back buses are registered again beside each
lane and each bank, so that no broadcast net spans the die in one cycle.

4. Memories
===========

The twelve macros are the kit's ``fakeram_256x128`` and ``fakeram_256x64``.
Bank b holds entries 256b to 256b + 255: the bank is entry[9:8] and the row is
entry[7:0]. The macros are single-ported, without a write mask, so every write
carries a whole word.

.. table::

   ===================================== ========================== =======
   Content                               Macros per bank            Bits
   ===================================== ========================== =======
   state, eight samples of 24 bits       one 256x128, one 256x64    192
   accumulators, coefficient, slot       one 256x128                128
   ===================================== ========================== =======

The accumulator word layout is given in the interface document, section 2.4.
The macros have a typical view only, so their timing carries a 10% derate, and
figures that rest on them are estimates.

5. Size
=======

The plan below is the starting point. Synthesis counts the cells, and the
measured count is recorded in the run table (runs/). It must stay well under
the sign-off machine's limit of about 110,000 synthesized cells.

.. table::

   ============================================ ====================
   Unit                                         Cells at four lanes
   ============================================ ====================
   lanes                                        4 x 13,000
   coefficient and accumulator units            9,000
   banks, crossbar and write-back               7,000
   ingress, scoreboard, sequencer               3,000
   egress FIFO                                  5,000
   AHB-Lite, crossings, clock gates             4,000
   total                                        about 80,000
   ============================================ ====================

About 10,000 to 11,000 of these were planned as flip-flops.

The first full synthesis (run r02) gave 63,643 cells with 13,130 flip-flops.
The lanes came to about 6,800 cells each, half the plan, and the flip-flops
exceed the plan because the estimate buffer, the scoreboard and the write-back
queues hold each operation's words until its write-back. The planned size is
therefore corrected to about 64,000 cells at four lanes. Nothing is added to
reach the earlier figure, and four lanes stay, since two would miss the
throughput goals.

6. Timing budgets
=================

6.1 Register to register
------------------------

At 709 ps the setup uncertainty of 21 ps and the 5% late derate leave about
655 ps. A flip-flop's clock-to-output and setup at SS take about 70 ps, so a
stage has about 580 ps of logic and wire. Multipliers take three stages to
leave slack for the Vt swap that follows closure.

The known long paths and their budgets are listed below.

.. table::

   ======================================================= ===========================================
   Path                                                    Budget
   ======================================================= ===========================================
   SRAM read into the capture register at the bank         218 ps, 240 ps with the 10% derate
   capture register of the farthest bank to a lane         about 370 ps of wire plus a 4:1 and 2:1 mux
   ingress tag compare, hold-off and issue                 six 10-bit compares, OR, select, in cycle 0
   issue register to every bank's address pins             cycle 1 alone, about 400 ps of wire
   divider stage                                           three carry-save steps, no carry propagation
   ======================================================= ===========================================

6.2 Ports
---------

Port budgets count from the mean clock arrival at the registers. The outside
delay leaves the rest of the period, less the uncertainty, to the block.

.. table::

   ================ =========== ========== =========================================== ===========
   Port group       Clock       Outside    Inside                                      Output load
   ================ =========== ========== =========================================== ===========
   ingress          core_clk    285 ps     403 ps, to the skid register at the west    5 fF
                                           edge
   egress           core_clk    355 ps     333 ps, from the FIFO register at the east  10 fF
                                           edge
   slot_strobe      core_clk    390 ps     298 ps, to the capture register at the      none
                                           south
   core_rst_n       core_clk    100 ps     233 ps through egress_tvalid, 303 ps        none
                                           through ingress_tready, 588 ps to the
                                           reset registers
   AHB-Lite         ahb_hclk    900 ps     1,040 ps                                    10 fF
   scan_out         scan clock  shift only shift only                                  5 fF
   ================ =========== ========== =========================================== ===========

Every input is taken to be driven by a cell no stronger than BUFx2, so the
block is not timed against a kinder neighbour than the chip will give it. An
output that feeds a neighbour's input pin over a short wire (ingress_tready to
the estimator, scan_out to the chip's scan logic) is loaded with 5 fF. The
egress port crosses a channel to the weight engine and the AHB-Lite read
data and response fan out on the fabric's bus, so those outputs are loaded
with 10 fF. The constraints and both sign-off configurations use these
loads. core_rst_n must be launched by a register beside the block's south
edge (integration notes).

6.3 Crossings
-------------

core_clk and ahb_hclk are asynchronous. Every crossing is a toggle handshake
through a two-stage synchronizer, with its data held in a register while the
request is open. Each crossing path is bounded by a maximum delay of one period
of the receiving clock, with the clock latencies left out, and has no hold
check.

Each crossing has a fabric half and a core half, and both are cleared by
either reset. The core half leaves reset after the fabric half, so the
clearing of a toggle is never taken for a transfer and no request from
before a reset is taken after it. The fabric reset reaches the core half
through a synchronizer on the core clock, which always runs. ahb_hclk may
be stopped or slow for the whole of a core reset, so core_rst_n sets a
held reset request on the core side, which stays set until the fabric half
has answered. The fabric half is cleared while it sees the request (this is
CORE_RESET), and its answer is that synchronized request, carried back
through a second synchronizer. The core half stays in reset while the
request is held and while it sees the answer. The request also carries the
reset input itself, and the answer changes one fabric cycle ahead of the
fabric toggles, so a half is always cleared before it could see the other
half's toggles clear.

The fabric half sends the control word again, without its one-shot
requests, when it leaves reset. After core_rst_n the sequencer keeps the
ingress port closed and starts no walk until that word has arrived, and
applies it at once, so that the core never runs with an ENABLE or K that
CTRL does not hold. A strobe meanwhile changes the counter and sets
OVERRUN. The fabric reset ends the wait, since CTRL then holds the values
that core_rst_n gives. The fabric reset, seen on the core side, also drops
a pending counter load and a received ENABLE and K that are not active yet.

7. Floorplan
============

7.1 Outline
-----------

The core is a 3:2 rectangle, wider than tall, sized for 62% utilization of cells
and macros at synthesis. The macros take 14,045 um2 (eight of 16.72 x 84 um and
four of 16.72 x 42 um). The frozen netlist's 9,202 um2 of cells gave a core of
237.17 by 158.22 um (4,392 sites by 586 rows) and, with a 2.16 um margin, a die
of 241.49 by 162.54 um (39,252 um2). The outline was fixed at the RTL freeze,
because the chip plans around it. The level's settings hold the die as numbers,
and the floorplan stops when a netlist fills the fixed core more than one
point away from 62%. The band was half a point up to release 1.1. The
release 2.0 netlist fills 61.2%, and the outline stays as frozen.

7.2 Macros
----------

The north edge has no ports, so the macros stand along it in one row of ten
columns, bank 0 at the west to bank 3 at the east. Eight columns are single
256x128 macros, and two are stacks of two 256x64 macros (banks 0 and 1, and
banks 2 and 3). The columns stand in five pairs whose pin edges face a shared
channel of about 10 um, which gives 10 x 16.72 + 5 x 10 = 217 um. The macros'
pins are all on one edge on M4, with read data at the bottom and the address,
enables and clock at the top, so each pair is mirrored to face its channel and
each capture register and clock pin stays short. The channels need room for
about five hold buffers on each input pin. Signals may cross the macros on M5
to M7.

The macros' M4 supply pins alternate VSS and VDD every 0.384 um from each
macro's lower edge. Every macro is placed on the same 0.768 um phase, so that
one set of M8 straps lies on the pins of all of them (section 7.5). The two
256x64 macros of a stack are therefore 1.008 um apart, which also keeps the
ten M4 tracks that the upper macro's lowest pin needs.

7.3 Placement regions
---------------------

The cells fill the band below the macro row, 72 um high. The ingress pins are
on the west edge and the egress pins on the east edge. The ingress skid
registers stand beside the ingress pins, the egress FIFO at the east edge,
and the bank registers under their macros. The lanes, accumulator,
coefficient unit, crossbar and issue logic are left to the placer between
them.

Global placement without guidance spread the egress FIFO from x = 29 to
203 um, with its output register 213 um from the egress pins, and put the
ingress registers and the issue logic about 150 um east of the ingress pins
(run r09, first placement). The placement therefore starts with two regions,
as the table below gives. A cell belongs to the unit of its name where
synthesis kept the hierarchy, and otherwise to the unit of the registers
that its logic feeds (``scripts/unit_placement.py``). Each region holds 60 to
70% of its unit's cell area. The placer closes a region to all other cells,
so the regions are removed after global placement, and repair, the clock tree
and the later stages work on the whole band.

.. table::

   ============ ======================= ===================
   Unit         x (um)                  y (um)
   ============ ======================= ===================
   ingress      2.16 to 8.64            2.16 to 74.25
   egress       220.91 to 239.33        2.16 to 74.25
   ============ ======================= ===================

Three arrangements were placed and then routed globally with ideal clocks, to
judge them before the clock tree (run r09). The table below gives the worst
setup slack after placement and after global routing, and the worst slack of
the main path groups at placement.

.. table::

   ==================================== =========== =========== =========== ===========
   Figure                               No regions  Egress      Ingress and Every unit
                                                                egress      in order
   ==================================== =========== =========== =========== ===========
   worst slack, placement               +13.0 ps    +12.2 ps    +11.9 ps    +18.1 ps
   worst slack, global routing          -15.3 ps    -2.2 ps     -1.1 ps     -185.5 ps
   ingress inputs                       +59.4 ps    +58.0 ps    +125.7 ps   +145.7 ps
   egress outputs                       +33.5 ps    +64.6 ps    +55.5 ps    +39.2 ps
   into the coefficient unit            +13.0 ps    +12.2 ps    +11.9 ps    +20.8 ps
   lanes to the accumulator             +24.4 ps    +26.0 ps    +43.1 ps    +27.9 ps
   from the sequencer                   +98.3 ps    +50.6 ps    +98.8 ps    +73.6 ps
   from the scoreboard                  +42.2 ps    +45.1 ps    +61.4 ps    +71.1 ps
   core_rst_n to ingress_tready         +55.9 ps    +55.4 ps    +55.7 ps    +43.4 ps
   ==================================== =========== =========== =========== ===========

The last arrangement held the lanes, then the accumulator and coefficient
unit, in regions of the lower band, west to east, between the ingress and
egress regions. It placed best but routed worst, because the crossbar, the
estimate buffer and the bank registers were all pushed into the upper band,
and global routing then asked for up to 139% of the tracks at the middle of
the macro row. A region that held the ingress, scoreboard and sequencer
together in the west of the upper band cost 85 ps at placement on core_rst_n
to ingress_tready, because core_rst_n gates both stream handshakes and its
pin lies on the south edge. The layout uses the ingress and egress regions.
With them the placer puts the issue logic and the coefficient unit next to
the ingress registers, the accumulator beside the coefficient unit, and the
lanes across the middle of the band.

The table below gives each unit's placed cells in run r09, from ``make
unit-placement`` on the placed DEF. The box holds the central 90% of a unit's
cells in each direction, so that a few repair buffers far away do not widen
it. "other" counts the buffers that the layout added, which belong to no
unit. The figure shows the same placement, cells coloured by unit under the
outlined macros (``make unit-figures``).

.. table::

   =============== ====== ============= ================== ==================
   Unit            Cells  Centroid (um) Central 90% x (um) Central 90% y (um)
   =============== ====== ============= ================== ==================
   ingress         906    40, 49        7 to 178           26 to 71
   scoreboard      400    79, 58        50 to 181          47 to 65
   sequencer       501    72, 57        51 to 193          49 to 66
   bank 0          984    84, 67        44 to 147          58 to 74
   bank 1          985    104, 66       69 to 146          55 to 74
   bank 2          1,003  141, 66       100 to 172         55 to 74
   bank 3          1,095  165, 65       102 to 197         46 to 74
   crossbar        4,541  150, 47       78 to 202          13 to 68
   lane 0          5,795  62, 21        48 to 74           4 to 40
   lane 1          5,895  145, 30       125 to 161         13 to 45
   lane 2          5,914  109, 12       81 to 133          3 to 22
   lane 3          5,830  177, 17       160 to 194         4 to 34
   accumulator     3,730  92, 34        75 to 114          22 to 47
   coefficient     13,194 36, 37        14 to 69           5 to 69
   estimate_buffer 2,898  158, 52       101 to 193         36 to 67
   egress          3,614  217, 39       202 to 230         5 to 70
   ahb_regs        939    95, 50        69 to 120          44 to 57
   cdc             429    64, 54        56 to 76           49 to 60
   other           7,242  112, 35       15 to 229          6 to 67
   =============== ====== ============= ================== ==================

.. image:: figures/units_large.png
   :alt: placed cells coloured by unit below the macro row


7.4 Pins
--------

.. table::

   ============================================================ =============
   Ports                                                        Edge
   ============================================================ =============
   ingress_*                                                    west
   egress_*                                                     east
   ahb_*, slot_strobe, core_clk, core_rst_n, scan_*             south
   ============================================================ =============

core_clk enters at the middle of the south edge.

7.5 Power grid
--------------

Signals route on M1 to M7. Power uses the M1 and M2 rails, horizontal M8 and
vertical M9 straps, and stacked vias down to the rails and to the macros' M4
pins. VDD and VSS are fed on M9 at the points of a 50 um bump array, not along
whole straps. The static IR drop must stay within 2.5% per rail, with the macros
at 2.0 mW (256x128) and 1.2 mW (256x64). The macros alone draw 20.8 mW.

With point feeds the drop is set mostly by how a bump's current spreads from
its feed point, and so by the sheet resistance of M8 and M9 together, and by
the resistance from the straps into the macro pins. The grid is dimensioned
for that. Its parts are listed in the following table.

.. table::

   ===================== ======= ============== =========== ==================================
   Part                  Layer   Width (um)     Pitch (um)  Joins
   ===================== ======= ============== =========== ==================================
   Rails                 M1, M2  0.018          0.54        every row
   Straps                M9      1.6            5.4         stacks to every rail and macro pin
   Logic straps          M8      0.22           0.54        one above every rail of its net
   Macro-row straps      M8      0.34           0.768       one on every macro pin of its net
   ===================== ======= ============== =========== ==================================

VDD and VSS straps alternate on M9 every 2.7 um, which is as dense as the
spacing rule of wide M9 lets them stand, and each carries about 30% of the
area for its net. The rails' M8 straps cover about 40% and the macro-row
straps about 44%. Stacks to rails and macro pins have two cuts across, to
leave tracks free on M3 to M7. Over the macro row the M8 straps run across
the whole core, and every crossing with an M9 strap of the same net has a V8
array of 3 by 13 cuts in place of the stack's two, because two cuts left each
macro pin about 3 ohm from M9. No rows stand beside the macro row: the
slivers of about 4 um that the row leaves at the west and east edges could be
fed only along M9 from below, and their corners had the worst drop of the die. The macro
grid has no halo across the rows, since abutting macros' halos kept the
stacks off half of each macro.

Feed points take each bump on the nearest M9 strap of its net
(scripts/power_sources.py). The array gives 15 VDD and 12 VSS bumps on this
die, so VSS carries more current per bump.

8. Clocks, power and test
=========================

8.1 Clock tree
--------------

core_clk is driven from the middle of the south edge to the die's center, from
where one tree spans the die. The tree uses LVT buffers and clock gates, with
SLVT near the root only where insertion needs it, and its wires are estimated
on M5. Clock gates stand at one level, one for each register group, with an
enable that already includes its unit's busy state, because a second level
below the root would not fit the insertion limit. The SRAM clock pins are
balanced with the flip-flops. Insertion is at most 380 ps and skew at most 60 ps
at every corner. The fabric tree is small and separate.

Insertion and skew are measured on the layout that is handed off, after the
Vt-swap ECO, with its extracted wires, SS and FF each in a session of its own
(``make eco-clock-tree``). Skew is the spread of the rising edge's arrival
over every flip-flop and SRAM clock pin, behind the clock gates too. The
table below gives the figures of run r09 and the sinks that set the skew.

.. table::

   ========= ====== ========== ======== =========================================== ===============================================
   Clock     Corner Insertion  Skew     Earliest sink                               Latest sink
   ========= ====== ========== ======== =========================================== ===============================================
   core_clk  SS     270.5 ps   47.6 ps  SRAM clock pin, bank 3 accumulator          gen_bank[3].bank.write_word[267], behind the
                                                                                    bank's write gate
   core_clk  FF     165.1 ps   26.1 ps  accumulator.carry_p[15]                     gen_bank[3].bank.write_word[267]
   ahb_hclk  SS     165.8 ps   14.2 ps  .                                           .
   ahb_hclk  FF     97.4 ps    11.3 ps  .                                           .
   ========= ====== ========== ======== =========================================== ===============================================

After the clock tree stage, with the clock wires estimated on M5, the skew at
FF read 48.6 ps in run r08 and 50.3 ps in run r09, more than at SS (30.6 ps).
The latest sink there was an SRAM clock pin (gen_bank[0].bank.accumulator in
r09, against crossbar.readback_word[255] as the earliest). The SRAM clock pins
sit at the upper end of the macros' pin edge, up to 80 um above the cell
band, and the estimate gave each leaf wire up to them about 75 ps at both
corners, because wire resistance does not scale with the corner while the
cells' delays shrink by a third at FF. The routed wires on M5 to M7 are much
faster than that estimate, so on the extracted layout the SRAM clock pins
come early instead, and SS sets the largest skew, between an SRAM clock pin
and the flip-flops behind bank 3's write gate (an ICGx2 and two buffers).

8.2 Power
---------

At idle (clock running, walk done, no traffic) no register group loads and no
SRAM is enabled, so the standard-cell power at idle must stay within 15% of full
load. At least 90% of flip-flops stand behind clock gates.

8.3 Scan
--------

After the floorplan every flip-flop is replaced by its scan twin (SDFH). Sixteen
chains are stitched by location after a first global placement, and no chain
ends on a synchronizer's first stage. Up to release 1.1 fifteen chains held
the core_clk flip-flops and one the ahb_hclk flip-flops. Release 2.0 balances
them (section 11.6), and release 2.1 adds a lockup latch where chain 15
changes clock (section 12.1). The clock gates' test enable is ``scan_en``.
Scan shift runs both clocks at 200 MHz from one tester clock.

8.4 Threshold voltages
----------------------

Synthesis uses RVT and LVT. SLVT is used only where timing repair needs it, on
at most 28% of cells. After closure a Vt-swap ECO on the routed database raises
RVT to at least 35% of cells, with no new setup or hold violation.

The ECO (``eco/vt_swap.tcl``) changes only the flavour of cells in their own
footprint, so no cell or wire moves and only the GDS, netlist and
parasitics are written again. SLVT cells go to LVT first, since SLVT leaks
several times more, and then every LVT and SLVT cell is offered RVT, most
setup slack first. A swap is kept only if every pin that it reaches keeps
20 ps of setup slack at SS, because sign-off's own extraction read up to
17 ps less than the flow's at single endpoints. The swaps are replayed at
FF, where any that takes hold below its start or below 5 ps is dropped.
Clock nets, clock gates, flip-flops and the SRAM clock buffers are never
touched. The database after the ECO is the one handed off.

9. Verification
===============

The interface document and a bit-exact SystemVerilog reference model come
first. The self-checking testbench ``srstrack_tb`` is written from the
interface document by another author than the RTL's and checks every egress
beat against the model. Its runs cover a sustained workload with the two
throughput figures, egress back-pressure, hold-off and repeated tags, stale
tags, read-back, control changes, each reset alone and both together, the
fabric clock stopped across walks, and the arithmetic at its limits. The two
fixed latencies are measured at the ports (bench figures
``holdoff_decision_cycles`` and ``writeback_cycles``). The ordering of
operations on one entry is model-checked (``make model``, see the protocol
models document).

The locked testbench never stops ahb_hclk across a core reset. A directed
bench of the project's own (``make reset-crossing``) drives core resets with
ahb_hclk stopped and at a 6 ns cycle against the 16-cycle minimum, each
after an even and an odd number of control words and of RB_ENTRY writes, a
reset that the fabric side sees before a stop, and a counter load received
before a fabric reset, and checks them against the interface document,
section 7, and the reference model. The message model checks the same
handshake with synchronizers of any delay within the timing rules that the
protocol models document states.

Sign-off's mutant check draws its sample from the RTL, so each RTL change
gives other survivors. On the release 2.3 RTL six mutants survive the
testbench, and each was applied by hand to a copy of the RTL and run through
the project's own checks:

.. table::

   ======================================================== ====================================================
   Mutant                                                   Caught by
   ======================================================== ====================================================
   ``clock_control`` bank-write term inverted               ``make root-gate-idle-edges`` (the gate never
                                                            closes), root-gate-lockstep, root-gate-wake and
                                                            reset-crossing
   control acknowledge held low in the crossing's wake term ``make root-gate-idle-edges`` and root-gate-wake
   ``crossbar.updated_load`` held high                      ``make bench-two-lanes`` (egress mismatch at
                                                            entry 383)
   ``cdc.control_pending`` held high                        ``make root-gate-wake`` (the word is sent again
                                                            without end and wakes the gate before each case)
   reset value of ``cdc.status_request`` set to one         ``make xcheck`` (the first STATUS read after reset
                                                            copies the unreset launch register)
   reset value of bit 0 of ``clock_control.quiet_cycles``   none; equivalent, see below
   ======================================================== ====================================================

The quiet count is written with its reset value only at edges that sample
core_rst_n low, at which the root gate is open from the port. The sequencer
is reset at the same edge and starts the sweep, so at the first edge after
the reset the block is not quiet and the count is cleared as in the design.
Until then the count is read by nothing that reaches the enable, and in
shift it holds shifted data. Every log of the eight own checks with this
mutant equals the design's.

Sign-off's mutant check cannot run the benches that probe the root gate's
enable, because it builds a copy of the design whose inner names differ
from the RTL's.

Earlier samples left a mutant of the coefficient divider (bit 35 of the
first carry-save level held low), which changes the result only when the
smaller accumulator magnitude reaches 2^27, which section 3.3 rules out. A
bounded proof over the cycle-4 logic found no such input, and 3.75 million
random and corner inputs in range gave no difference. They also left the
status request of the fabric crossing inverted outside reset, which keeps
refreshing STATUS at the specified clocks and stalls it only when the two
clocks stand in a whole-number ratio, which the specification does not allow.

The mutant with ``cdc.status_sent`` bit 32 held high fails to refresh STATUS
and COUNTS when the only change since the last status word is bit 3 of WALKS
rising. The interface document allows ahb_hclk to stop, and the run
``fabric_clock_stop`` stops it across eight walks that leave every other field
as it was, so this mutant is caught.

10. Release 1.1: SRAM clock gates
=================================

This section gives release 1.1 as it was built, at the commit that the README
names. Its ECO script, patch and sign-off configuration left the main line
with release 2.0 (section 11), whose RTL holds the SRAM clock gates itself.

10.1 Change
-----------

Release 1.1 clocks each SRAM macro only in the cycles that access it. One
integrated clock gate stands in front of each of the twelve SRAM clock pins,
three in each ``bank``. A gate's enable is its macro's own chip enable:
``read_enable || write_state`` for the two state macros and ``read_enable ||
write_accumulator`` for the accumulator macro. Both terms come from
registers, so the enable is one OR gate from a flip-flop. The test enable is
``scan_en``, so in scan shift every macro is clocked as in release 1.0.

Between accesses a macro gets no clock edge, and its read port keeps the last
word instead of being clocked with its chip enable low. The capture register
loads only in the cycle after a read, so no logic reads the port at another
time. No cycle is added. The walk, the ingress figure, the same-cycle
hold-off, the read to write-back of 14 cycles and the bit-exact output stay
as they are (interface document, sections 4.6 and 4.9).

10.2 Idle power
---------------

The kit's SRAM view charges 1.345 pJ on every clock edge, rising and falling,
whether or not the macro is enabled. At 1.41 GHz that is 1.345 pJ x 2 x 1.41
GHz = 3.8 mW for each macro and 45.5 mW for the twelve, which is nearly all
of the block's idle power. Release 1.0 therefore meets the idle target for
the standard cells (6.8%, 2.93 of 43.11 mW, run r09) but draws 55.4% of full
load at idle with the SRAMs counted.

With the gates, an idle macro draws only its leakage, 1.55 mW for the
twelve. At full load an operation every second cycle reads the three macros
of its bank and later writes them, so on average three of the twelve macros
are clocked in a cycle. The estimates are given in the table below.

.. table::

   ======================= ============================= =============================
   Window                  Standard cells                SRAMs
   ======================= ============================= =============================
   idle                    2.93 mW                       1.55 mW (leakage)
   full load               43.11 mW                      3 x 3.8 + 1.55 = 13.0 mW
   ======================= ============================= =============================

Idle is about 4.5 mW against about 56 mW at full load, about 8%, inside the
15% that applies to the standard cells alone. The figures rest on the SRAMs'
typical view and are estimates.

10.3 ECO method
---------------

Release 1.0 is handed off, so the change is a functional ECO on its
database, the routed layout after the Vt-swap ECO. The frozen RTL and
scripts stay as they are and still rebuild release 1.0. The RTL change is
the patch ``eco/sram_gate.patch``, which changes ``bank.sv`` and adds
``sram_clock_gate.sv`` around ICGx5_ASAP7_75t_L. Make applies it to a copy
of the RTL, and synthesis of the copy must keep the twelve gates with their
cell and names.

Every macro has its own leaf clock buffer, a BUFx16f that drives only that
clock pin over about 90 um of wire up the channel (RVT for ten macros, LVT
for the state_high macros of banks 1 and 2). The buffer above it (the upper
buffer) drives one to six leaves. The ECO (``eco/sram_gate.tcl``, make
sram-gate) keeps the leaf buffer and its wire, and puts the gate in front of
the leaf. The gate takes its clock from the trunk net that fed the upper
buffer and stands beside the upper buffer, so the gate's delay takes the
place of the upper buffer's. An upper buffer that is left with no load is
taken out (five of them). The layout uses the SLVT twin of the RTL's cell,
ICGx5_ASAP7_75t_SL, which is as wide as a BUFx16f (1.188 um) and about as
fast as the upper buffers into the branch wire. A leaf buffer whose macro
edge still comes more than 4 ps later at FF takes a faster flavour of the
same layout (the tune step).

The enable taps the OR output that drives the macro's chip-enable pin, ahead
of any hold buffer on that pin. That output is a NAND2x1 (an OR of the
registers' inverted outputs) beside the macro pins, with about 22 fF of load
and 0.35 ns of slew at SS. A gate fed from the trunk is clocked about 120 ps
before its macro at SS, so the enable has that much less time than at the
macro pin. A first layout missed the enable's setup at three gates by up to
35 ps and the 0.32 ns slew limit at four enable pins. The ECO therefore puts
a BUFx4 in SLVT beside the enable's driver to carry the enable to the gate,
and gives the driver its SLVT twin of the same layout. The test enable joins
the nearest net of the scan enable tree that carries ``scan_en`` true, since
that tree also has inverters.

Three other forms were tried on the routed layout and dropped, judged by the
arrival at each macro clock pin after routing and extraction. They are
listed in the following table against the budget of section 10.4.

.. table::

   ================================================ =============================================
   Form                                             Macro edge at FF against release 1.0
   ================================================ =============================================
   ICGx8DC_ASAP7_75t_L in place of the leaf buffer  no free place within 20 um of 2 leaves, and
                                                    +8 to +41 ps 15 to 25 um from the others
   ICGx8DC_ASAP7_75t_SL, the same                   +6 to +39 ps
   ICGx5_ASAP7_75t_SL in place of the leaf buffer   +4 to +20 ps, its weaker drive slowing the
                                                    edge on the 90 um wire
   ICGx5_ASAP7_75t_SL before the leaf, fed from the −2.8 to +3.7 ps (kept)
   trunk above the upper buffer
   ================================================ =============================================

No cell of the start layout moves. Only fill gives way to the new cells
(about 190 fill cells), and the gaps are filled again. The router moves
neighbouring wires and clock trunks when it routes a change into a finished
layout, so the changed nets are routed in a session of their own from the
DEF, with every other net made special and the wires of those near the
change held as fixed special wiring, and their wires are spliced into the
edited DEF. Nets whose wires lie on the new cells' pins are routed again
with them. The trunks and the enables keep their wires and the router joins
the new pins to them, because a trunk drawn anew in that session came out up
to 20 ps slower. A round of that route which leaves violations adds the held
nets that they name, and the next round routes those too.

The ECO's sign-off configuration, ``signoff/srstrack_sram_gate.toml``, has
the locked limits, the leakage goal of the Vt-swap ECO and its own goals. Its
``[frozen]`` table (``signoff/srstrack_sram_gate.frozen.toml``, written by
make sram-gate-frozen from the ECO's reports) keeps ports, pins, outline,
placement, clock tree and every layer against the release 1.0 DEF, with only
the ECO's cells and routed nets excepted. The ECO netlist is proven equal to
the patched RTL, and the testbench of release 1.0 passes unchanged on the
patched RTL and on every netlist of the ECO.

10.4 Clock budgets
------------------

The gate's delay is the main hazard. ICGx2_ASAP7_75t_L at the foot of a macro
takes about 58 ps at FF and 122 ps at SS into the 40 fF of the clock pin and
its wire, while the leaf buffer in front of it gains only 13 to 63 ps from its
lighter load. Placed in front of the pin, it would move the macro's edge 31
to 45 ps later at FF and 59 to 95 ps later at SS.

At FF every macro input (address, enables and 320 write-data bits for each
bank, about 1,400 pins) needs about 63 ps of hold after the edge with the
derate and uncertainty, and hold repair left those pins 5 to 10 ps above
that. A later macro edge takes from that margin, so the arrival at each macro
clock pin may change by at most +5 ps at FF. A shift of 31 to 45 ps would
fail hold at most of the pins by 20 to 35 ps.

At SS the macro clock pins are the earliest sinks of core_clk (222.9 ps,
against 270.5 ps for the latest flip-flop, run r09). Skew stays within 60 ps
while each macro pin arrives no earlier than 270.5 - 60 = 210.5 ps and no
later than 60 ps after the earliest flip-flop, about 288 ps. A macro edge
moved by 59 to 95 ps would become the latest sink and give a skew of 54 to
90 ps. The worst shift of 95 ps would still leave insertion at 270.5 + 95 =
366 ps, under 380 ps, so insertion is not the limit.

The gate's enable must set up at the gate, about 42 to 66 ps before its
clock, against 55 ps at the macro pin. The gate's clock comes earlier than
the pin's, but the gate stands nearer the issue register, so the enable path
keeps about 100 ps of slack at SS. The budgets are collected in the following
table.

.. table::

   ============================================ ==============================
   Budget                                       Value
   ============================================ ==============================
   change of each macro pin's arrival, FF       at most +5 ps
   each macro pin's arrival, SS                 about 210 to 288 ps (run r09)
   clock insertion, core_clk                    under 380 ps
   clock skew, core_clk                         within 60 ps
   setup slack of the gate's enable, SS         about 100 ps
   ============================================ ==============================

Each macro pin's arrival before and after the ECO is compared at SS and FF
on extracted wires (make sram-gate-arrivals), and insertion and skew are
measured on the routed layout with its extracted wires, SS and FF each in a
session of its own (make sram-gate-clock-tree). Before its route, the
edited database is held to the same limits on placement estimates of every
wire, which the ECO step itself checks. Hold at every macro input pin
is checked at FF in both modes, each in a session of its own (make
sram-gate-hold). That step fails on a miss and adds no hold buffers, since
the macro edges stay within the budget. In shift mode the gates are held
open by ``scan_en``, which the timing of that mode sees.

10.5 Targets
------------

The targets of release 1.1 are measured on the layout after its ECO. They are
listed in the table below.

.. table::

   ================================================ ==================================================
   Target                                           Limit
   ================================================ ==================================================
   power at idle, standard cells and SRAMs          at most 15% of full load
   together
   macro clock edges in every bench run             only in cycles that access the macro
   macro clock edges in scan shift                  every core_clk edge
   clock arrival at the macro pins                  the budgets of section 10.4
   ECO netlist against the patched RTL              equivalent, scan_en held low
   every target of release 1.0                      as in release 1.0, with the walk, ingress,
                                                    hold-off and write-back figures unchanged
   ================================================ ==================================================

Release 1.1 is signed off when one ``make signoff`` from a clean checkout
gives ``SIGNOFF PASS`` with the release bars for ``srstrack``,
``srstrack_eco`` and ``srstrack_sram_gate``, and every own check passes.
The measured figures of that run stand in the README and in its run record
(run r10).

11. Release 2.0: core clock stopped at idle
===========================================

11.1 Change
-----------

Release 1.1 draws 4.02 mW at idle (run r10): 1.55 mW of SRAM leakage, 1.89
mW in the clock network, 0.39 mW in the flip-flops and 0.18 mW in other
cells. At idle no register group loads and no macro is clocked, but the
tree's buffers, the clock pins of every clock gate and the ungated
flip-flops still toggle at 1.41 GHz. Release 2.0 stops the core clock at the
root of its tree while the block is quiet.

The root clock gate, ``core_clock_gate`` (the ``clock_gate`` wrapper), stands
at the clock entry in the middle of the south edge and clocks every core_clk
register and macro except a small always-on set. The always-on set hangs on
a second branch from the same root, headed by a twin gate,
``always_on_gate``, whose enable is tied high. Both branches therefore start
with the same cell and are balanced as one tree. Release 2.1 heads that branch
with a clock buffer instead (section 12.2). The release 1.1 SRAM clock
gates are part of the RTL (``sram_clock_gate`` in ``bank``), and main builds
release 2.0 from synthesis, with the Vt-swap ECO on its routed database as in
release 1.0.

The always-on set is listed in the following table. Everything else on
core_clk is gated.

.. table::

   ========================= ====================================================== ==========================
   Unit                      Registers                                              Reason
   ========================= ====================================================== ==========================
   ``ingress``               ready register, skid count and pointers, stale-drop    a beat is taken while the
                             flag, both skid entries and their clock gates          gate is closed
   ``sequencer``             operation phase (``phase``)                            steps every cycle; issue
                                                                                    and write-back are timed
                                                                                    on it
   ``sequencer``             strobe capture (``strobe_captured``)                   the strobe is taken while
                                                                                    the gate is closed
   ``cdc``                   every core-side synchronizer, ``control_acknowledge``, a fabric request is seen
                             ``readback_request_last``, ``core_reset_held``,        while the gate is closed
                             ``fabric_answer_last``
   ``cdc``                   ``status_changed``, ``status_request``,                a status word is sent and
                             ``status_sent`` and its clock gate                     acknowledged while the
                                                                                    gate is closed
   ``clock_control``         quiet count and flag                                   drives the gate's enable
   ========================= ====================================================== ==========================

11.2 Enable
-----------

The enable of the root gate is

``enable = !core_rst_n || wake || !settled``

where ``wake`` is the OR of the wake terms and ``settled`` is a register of
``clock_control`` that is set once the block has been quiet for eight
consecutive cycles. The block is quiet in a cycle when no wake term holds and
the gated logic holds no work. The terms are listed in the following table,
with the register that each comes from.

.. table::

   ============================================ ======================================== ======= =======
   Term                                         Source                                   Wake    Quiet
   ============================================ ======================================== ======= =======
   core reset                                   port ``core_rst_n``                      yes     no
   core half of a crossing in reset             ``cdc`` fabric reset synchronizer,       yes     yes
                                                second stage, with ``core_rst_n``
   fabric's answer to a core reset arriving     ``cdc`` answer synchronizer, second      yes     yes
                                                stage, against ``fabric_answer_last``
   control word requested, not acknowledged     ``control_request_seen`` (second stage)  yes     yes
                                                against ``control_acknowledge``
   read-back requested, not taken               ``readback_request_seen`` (second        yes     yes
                                                stage) against ``readback_request_last``
   skid buffer holds a beat                     ``ingress`` skid count                   yes     yes
   stale beat just dropped                      ``ingress`` drop flag                    yes     yes
   strobe captured                              ``sequencer.strobe_captured``            yes     yes
   sweep, drain or walk in progress             ``sequencer`` state                      no      yes
   read-back waiting to issue                   ``sequencer.readback_ready``             no      yes
   operation in flight                          ``scoreboard`` slot table                no      yes
   estimate in the ingress register             ``ingress.estimate_valid``               no      yes
   bank write pending                           ``bank`` write registers                 no      yes
   word reserved, stored or on the egress port  ``egress`` credits and port register     no      yes
   control word just received                   ``cdc.core_control_received``            no      yes
   read-back open in the core                   ``cdc`` read-back pending and            no      yes
                                                outstanding flags
   not quiet for eight cycles                   ``clock_control.settled``                yes     .
   ============================================ ======================================== ======= =======

Every wake term is also a term of quiet. A wake term in one cycle opens the
gate for the next edge, and at that edge ``settled`` is cleared, so the gate
stays open for at least eight more cycles while the gated logic takes the
work over. A lone beat moves from the skid buffer into the ingress register
at the wake edge, and the ingress register then keeps the block awake. The
status handshake is not a term of quiet, because ahb_hclk may stop for any
time and its acknowledge would then never come. No wake term is taken from a
synchronizer's first stage, which may still be resolving when the gate's
latch closes, and every first stage drives only its second stage. core_rst_n
comes from the port, so a synchronous reset reaches every register at its
first edge. The reset request that the core side holds for a stopped
ahb_hclk is not a wake term, because the core half was cleared while
core_rst_n was low. The fabric's answer wakes the gate only as it arrives,
which clears the gated registers of the core half, since a stop of ahb_hclk
can hold the answer for any time. The test enable of both gates is ``scan_en``, so in shift the
tree runs as in release 1.1.

11.3 Registers while quiet
--------------------------

The gate may only close when no gated register or macro would change on the
edges that it hides. Every core_clk register outside the always-on set was
examined for a change with no work in progress. The result is given by group
in the following table.

.. table::

   ============================================== =============================================== ==================
   Registers                                      Change while quiet                              Treatment
   ============================================== =============================================== ==================
   operation phase                                steps every cycle                               always-on
   strobe capture, skid buffer and acceptance     follow the ports                                always-on
   synchronizers, acknowledge and request copies  follow the fabric                               always-on
   status launch side                             follows the fabric's acknowledge                always-on
   status counts (walks, dropped), overrun,       change only on a strobe, a drop, a walk or a    cannot change
   slot counter, control shadow, load value       control word, each a wake or quiet term
   sweep row, walk counter, issue index, slot     step only with a sweep, an issue or an          cannot change
   table, read bank selects                       operation in flight
   pipeline valid flags (crossbar, lanes,         load their predecessor, which is zero with no   cannot change
   accumulator, coefficient)                      operation in flight
   pipeline data registers                        load only under their valid flag or behind a    cannot change
                                                  clock gate whose enable is such a flag
   egress pointers, credits and port register     change only with a word reserved or stored      cannot change
   bank write registers and macros                written only after a write-back; each macro     cannot change
                                                  clocked only on access
   read-back state in ``cdc`` and ``sequencer``   change only with a read-back open               cannot change
   ============================================== =============================================== ==================

No gated register is a timer, a free-running counter or a refresh. The
lockstep check (section 11.7) compares every port in every cycle and the
memories at the end of each run against a copy with the gate held open.

11.4 Budgets
------------

The budgets of the change are collected in the table below. They are
derived from the release 1.1 tree (insertion 273.8 ps at SS, run r10).

.. table::

   ============================================ ====================================================
   Budget                                       Value
   ============================================ ====================================================
   insertion, every core_clk sink, SS           about 315 ps (the gate adds about 40 ps), at most
                                                380 ps, if the gate drives a buffer beside it
   skew over both branches, macro pins included at most 60 ps at SS and FF
   enable path, SS                              about 355 ps from a register's clock to the gate's
                                                latch, less uncertainty and setup
   common-path credit lost between branches     about 30 ps at SS, 18 ps at FF
   idle power, block with SRAMs                 about 1.85 to 2.0 mW
   ============================================ ====================================================

The root gate's clock pin is about 240 ps ahead of the registers at SS. A
register that feeds the enable launches at about 270 ps and must reach the
gate's latch before the next edge at about 740 ps, less 21 ps of uncertainty
and the latch setup. The quiet flag and the wake terms are registers, and
they meet in one OR level, so the path holds with margin even from the skid
count at the west edge, about 120 um away. Hold on the enable is easy,
because the gate is clocked early. Paths between the branches (skid buffer
into the ingress register, strobe capture and phase into the sequencer,
synchronizer outputs into the control shadow) see the two branches' full
insertion, and the 213 skid-to-ingress bits may need hold buffers, which the
flow's hold repair adds.

With the gate closed, the standard cells draw their leakage (about 0.18 mW),
the fabric tree, and the always-on branch with about 500 sinks behind a few
buffers, mostly behind their own clock gates. Full-load power is unchanged
within the root gate's own power, since the gate is open through a walk and
through traffic.

11.5 Hazards
------------

The hazards of the change and the way each is met are listed in the
following table.

.. table::

   ================================================== =================================================
   Hazard                                             Handling
   ================================================== =================================================
   a fabric request never seen with the gate closed   synchronizers always-on, a pending request opens
                                                      the gate
   a stopped ahb_hclk holds the block awake           status launch always-on, status handshake not a
                                                      term of quiet
   a one-cycle signal into the gated logic finds the  every wake term is a term of quiet, the gate
   gate closed                                        stays open eight cycles after it
   an odd number of hidden edges shifts the           phase always-on
   operation phase
   a runt pulse from a metastable wake term           wake terms from second synchronizer stages only
   the twin gate or the always-on branch pruned       twin kept through synthesis and the clock tree
   ================================================== =================================================

11.6 Layout
-----------

Synthesis and the whole flow run at full size on the release 2.0 RTL, on the
frozen outline of release 1.0. The Vt-swap ECO runs on the routed database
as in release 1.0, and the hand-off set is taken from its layout.

The floorplan finds the two clock gates on the core_clk port's net, and
tells the twin by the tie cell on its enable. Each is fixed in the lowest row
beside the pin, the root gate to the east and the twin to the west, with a
BUFx16f beside it that drives its branch, so that neither gate drives the
long run to the die's centre. The tree builder then balances both branches
from those buffers. The enable's fan-in registers, its OR logic and
``clock_control`` are held for global placement in a region of 8 by 3.2 um at
the entry, which brings every fan-in register within 7.5 um of the gate. The
skid count and the drop flag leave the west ingress region for it, and the
wires from the skid buffer cross the die to them instead. The SRAM clock
gates keep their ICGx5 cells through the tree, since repair may not choose
ICGx5 for anything else.

Scan has sixteen chains of 787 or 788 flip-flops. The core_clk flip-flops
are cut into vertical strips as before. The strip nearest the ahb_hclk
flip-flops takes 331 core_clk flip-flops, and its chain (chain 15) goes on
through the 457 ahb_hclk flip-flops, so that every chain starts on core_clk
and only chain 15 crosses a clock. The crossing runs from the core tree,
the later one, into the fabric tree, so hold holds there without a lockup
latch as long as the tester pulses both clocks together. The flow reports
both clock arrivals of that crossing at SS and FF. Release 2.1 puts a lockup latch at
that crossing (section 12.1).

The figures of the layout of run r11 are given in the following table. The
enable and cross-branch paths are the flow's, from the final stage's report
(``finish_root_gate.rpt``), and the clock figures are those of the layout
after the Vt-swap ECO with extracted wires (``make eco-clock-tree``).

.. table::

   ============================================== ============================
   Figure                                         Value
   ============================================== ============================
   insertion and skew, both branches, SS          308.3 ps, 42.7 ps
   insertion and skew, both branches, FF          184.8 ps, 24.1 ps
   insertion and skew, always-on branch, SS, FF   296.9 and 179.6 ps, 10.3 and
                                                  11.2 ps
   enable setup at SS, from core_rst_n            +85.0 ps
   enable setup at SS, from a register            +109.2 ps
   always-on to gated, setup at SS, hold at FF    +106.0 ps, +25.0 ps
   gated to always-on, setup at SS, hold at FF    +64.0 ps, +19.4 ps
   chain 15 crossing, clock arrivals, SS          238.4 ps core, 148.7 ps fabric
   chain 15 crossing, clock arrivals, FF          143.6 ps core, 83.5 ps fabric
   ============================================== ============================

11.7 Verification
-----------------

The locked testbench passes unchanged on the RTL, the synthesized netlist and
the final netlist. The own checks of the change stand outside the testbench
and are listed in the following table.

.. table::

   ============================ ===============================================================
   Check (make target)          What it shows
   ============================ ===============================================================
   root-gate-lockstep           every output port in every cycle of all twelve bench runs, and
                                the memories at the end, equal to a copy with the root gate
                                held open, with idle stretches of odd and even length
   root-gate-idle-edges         no clock edge at any gated register or macro while the gate is
                                closed, with ahb_hclk running and with it stopped across a walk
   root-gate-wake               after at least 20 idle cycles: one estimate, an estimate then
                                a read-back of its entry, a stale beat (DROPPED count), a
                                strobe, a control write, a read-back, each reset alone and both
                                together with the gate closed and in the cycle it closes, and
                                an access in the first cycle after each
   xcheck                       the gate's enable known after reset, in four states
   scan-check                   shift through all sixteen chains over both branches
   sram-clock-edges             macro clock edges only on access, in all twelve runs
   ============================ ===============================================================

11.8 Targets
------------

The targets of release 2.0 are measured on the layout after the Vt-swap ECO
and are listed in the table below.

.. table::

   ================================================ ==================================================
   Target                                           Limit
   ================================================ ==================================================
   standard-cell power at idle                      at most 0.6 mW
   block power at idle, SRAMs included              at most 2.2 mW and at most 15% of full load
   ports and memories against the gate held open    no difference in any cycle of any bench run
   clock edges behind the closed gate               none at any register or macro, with ahb_hclk
                                                    running and stopped
   insertion and skew over both branches            at most 380 ps and 60 ps at SS and FF, routed,
                                                    extracted
   scan                                             sixteen chains over both branches, balanced
   every target of release 1.1                      as in release 1.1
   ================================================ ==================================================

Release 2.0 is signed off when one ``make signoff`` from a clean checkout
gives ``SIGNOFF PASS`` with the release bars for ``srstrack`` and
``srstrack_eco``, and every own check passes.

12. Release 2.1: hand-off fixes
===============================

Release 2.1 is a new drop of the layout that changes no function. No port or
register shows a difference and no cycle is added. It removes four things
that kept the release 2.0 hand-off set from a chip team's flow: a scan
crossing that only held while the tester pulsed both clocks together, clock
gates that a stock timer could not pass, constraints that read the sign-off
helper, and a layout without spare cells. Every target of release 2.0 stays.

12.1 Scan crossing
------------------

Chain 15 runs 331 core_clk flip-flops and then the 457 ahb_hclk flip-flops.
Chains cut by clock would leave about 810 core_clk flip-flops in each of the
other chains, over the 1% margin of sixteen balanced chains, so the chain
keeps both clocks and the scan step puts a lockup latch where it changes
clock. The latch, ``scan_lockup_15`` (DLLx1), is open while core_clk is low
and stands beside the last core_clk flip-flop of the chain, on that
flip-flop's clock net. It passes the shifted bit half a period after that
flip-flop takes it, so the ahb_hclk flip-flop that follows may see its clock
up to about half a shift period late.

In shift mode the tester drives core_clk and ahb_hclk from one tester clock
with the same waveform, and the shift constraints time the two clocks
together. No exception in them covers a scan path. The two core_clk to
ahb_hclk exceptions of release 2.0 are gone. The ahb_hclk to core_clk bound
and hold cut stay, because no chain passes that way and the functional
crossings that do carry nothing in shift. The functional constraints keep
the bounds between the asynchronous clocks, and these also take the path
from the latch into the first ahb_hclk flip-flop, which has no function
while scan_en is low.

12.2 Clock gates in a stock timer
---------------------------------

The kit's ICG models give GCLK its rising edge only in an arc without a
condition, beside a fall-only arc whose condition is "ENA or SE". Once a
timer knows that condition to be true, OpenSTA as installed drops the first
arc and passes only the falling edge. In release 2.0 two things made it true:
the twin gate at the head of the always-on branch, whose enable a tie cell
held high, in both modes, and every clock gate in shift mode, where the
constraints held the scan_en port at 1 and the port drives every gate's SE
pin.

The always-on branch is therefore headed by a clock buffer,
``always_on_head`` (the ``clock_buffer`` wrapper around a BUFx3, 20.0 ps at SS
into the branch's root buffer against 19.9 ps for the ICGx2 root gate). The
floorplan fixes it beside the root gate with its own BUFx16f, as before, and
the tree builder balances both branches from those buffers. The shift
constraints hold scan enable at 1 on the SE pins of the scan flip-flops and
leave the gates' SE pins free, so no gate's condition is known and every
register and macro clock pin has a rising edge in both modes.

12.3 Constraints that stand alone
---------------------------------

The project's constraints take every port budget from the sign-off helper,
which counts from the mean clock arrival at the block's registers once the
tree is built. The hand-off set carries a copy of each mode's constraints in
which the helper's result is written out. ``make views`` reads the hand-off
netlist and both SPEF files at SS and FF in OpenSTA, runs the project's file
with the helper, and writes the file again with the reference register that
the helper chose for each clock in place of the call, with a comment table
of the mean arrival and the reference register's arrival at each corner. The
step fails if the helper gives no reference register or if the copy still
reads any other file. The copy also propagates the clocks, which the helper
did as a side effect.

12.4 Spare cells
----------------

Spare cells are the one kind of cell in the layout that serves no function
of the current netlist. They serve a later repair: a small functional change
found after the base layers are made (a gate or two, an inverted term, one
added flip-flop) can then be made in metal alone, without a new set of base
masks. Each cluster holds the cells in the following table, all RVT, which
leaks least while they idle.

.. table::

   ======================== ===== ============================================
   Cell                     Count Use
   ======================== ===== ============================================
   NAND2x1                  2     any two-input gate, with the inverters
   NOR2x1                   2     any two-input gate, with the inverters
   INVx2                    2     an inverted term, or a net's polarity
   AO21x1                   1     a mux or a masked term
   BUFx2                    1     a long ECO net
   SDFHx1                   1     one added register
   TIELOx1, TIEHIx1         1, 1  the cluster's inputs
   ======================== ===== ============================================

Every input is held by the cluster's own tie cells (the NAND2 inputs high,
all others low, the flip-flop's CLK, D, SE and SI low), and every output is
open, so the spares load no clock tree, sit in no scan chain and only leak.
Every spare cell and net carries the prefix ``spare_``
(``spare_017_nand2_0``). The placement step puts about 120 clusters on a
grid over the rows, after the logic has its places: each bin of the grid
that holds at least its even share of the cells of ``scoreboard``,
``sequencer``, ``ahb_regs``, ``clock_control`` and ``ingress`` gets two
clusters, any other bin one, and a point within 3 um of a macro keep-out or
a blockage moves to its nearest clear edge. The gates, ties and tie nets are
kept from repair. The flip-flops stay free, because the tree builder stops
on a flip-flop that is kept. The floorplan check holds the layout to at
least 110 whole clusters, at least 0.8% of the cell area, a cluster in every
bin of a 4 by 3 grid over the rows, a density over the control logic no
lower than elsewhere, and every input on a spare tie cell.

The equivalence check removes the cells named ``spare_*`` from the netlist
that it proves, the gated share and the Vt mix leave them out of their
counts and print them apart, and the idle power counts their leakage in the
cells' figure and prints it. ``srstrack.spares.txt`` in the hand-off set
lists every spare cell with its type, place and cluster. Once a change uses
spares, the prefix no longer tells a free spare from a used one, so every
one of these steps then reads the change's list (section 13.4).

A metal-only change follows these steps:

1. The RTL is changed by a patch that make applies to a copy, which is
   synthesized again, and the change is found in the new netlist.
2. The change starts only from a rebuilt database whose DEF has the
   recorded SHA-256 of the hand-off DEF that the chip's base layers were
   made from. Another thread count, router version or flow library gives
   other places and pins, and the frozen check would then compare the
   change with that rebuild and pass.
3. The change is made on that database with spare cells near the logic
   that it touches. Their pins leave the tie nets, which lose their keep
   flag first, and are joined to the nets of the change. No instance is
   added, removed, moved, resized or swapped to another Vt. The change
   list names every used gate and every tie cell that a used gate reads.
4. The changed nets are routed in a session of their own from the DEF, with
   every other net, clock nets included, held as special wiring, and only
   their wires are spliced into the changed DEF. The masks that changed
   come from a layer-by-layer comparison of the two GDS files.
5. The equivalence check proves the new netlist against the changed RTL
   with the used spares kept, and sign-off runs with a frozen table that
   keeps the base layers, ports, pins, outline, clock tree and every
   routing and via layer, except on the nets of the change list, and caps
   the count of rerouted nets.

12.5 Layout and verification
----------------------------

Synthesis and the whole flow run again from the release 2.1 RTL, on the
frozen outline, and the hand-off set is taken from the layout after the
Vt-swap ECO. The own checks of the change are listed in the following
table.

.. table::

   ============================ ===============================================================
   Check (make target)          What it shows
   ============================ ===============================================================
   scan-check                   every chain shifts, through the lockup latch, also with
                                ahb_hclk a quarter period late; a chain that changes clock
                                without a lockup latch on the launching clock fails
   check-floorplan              the chains' crossing and latch, the always-on head beside the
                                root gate, the spare count and spread
   scan-crossing                setup and hold into and out of the lockup latch in shift mode,
                                at SS and FF, on the layout after the ECO
   handoff-stock-timing         the hand-off netlist, SPEF and constraints of each mode read
                                alone in OpenSTA as installed at SS and FF, with the sign-off
                                command's files, the checkout and the build hidden; every
                                core_clk and ahb_hclk register clock pin has a rising edge
   ============================ ===============================================================

12.6 Targets
------------

The targets of release 2.1 are those of release 2.0 (section 11.8) and the
following, measured on the layout after the Vt-swap ECO.

.. table::

   ================================================ ==================================================
   Target                                           Limit
   ================================================ ==================================================
   scan paths in shift                              every one timed for setup and hold at SS and FF,
                                                    through a lockup latch where the clock changes,
                                                    with no exception of the shift constraints
                                                    covering one
   core_clk and ahb_hclk register clock pins in a   every one with a rising-edge arrival, from the
   stock timer                                      hand-off views of each mode alone
   spare cells                                      about 1% of the cell area in clusters over the
                                                    core, tied off, in no chain, listed in the
                                                    hand-off set
   ================================================ ==================================================

13. Release 2.2: REVISION register in metal
===========================================

Software cannot tell the releases apart, although they differ where a
driver can see it (the SRAM clock gates, the root gate, the status copy
after a stopped fabric clock), because every register reads the same in
all of them. Release 2.2 adds a read-only REVISION register (section 5 of
the interface document). The chip is built on release 2.1's base layers,
so the change is made in metal alone from the spare cells of section 12.4,
by the procedure given there. It is the first use of the spare plan.
This section gives release 2.2 as it was built, at the commit that the
README names. From release 2.3 the read multiplexer of ``ahb_regs`` holds
REVISION in the RTL (value 0x23), and the layout is built from synthesis.

13.1 Change
-----------

REVISION stands at byte address 0x0FC (word address 0x03F) and reads
0x0000_0022. 0x0FC is an address that the locked testbench does not read
as unlisted (it reads 0x014, 0x018, 0x01C, 0x048, 0x04C, 0x100, 0x800 and
0xFFC). The RTL change adds one arm to the read multiplexer of ``ahb_regs``
(``eco/revision.patch``), and the bench's REVISION cases are a patch too
(``eco/revision_bench.patch``). make applies both to copies, so the release
2.1 RTL, scripts, constraints and locked bench stay as they are and still
rebuild release 2.1.

The decode takes all ten bits of the registered word address and the data
phase's valid and write registers, since 0xFFC shares bits 5:0 with
0x03F, and so REVISION reads zero in write data phases and idle cycles as
every register does. The registers drive only QN, so an address bit of one
reads low. The patched RTL's synthesis makes the decode a twelve-input AND
of those outputs, merged into bits 7:0 of the read data. The ECO maps it
onto spare gates as the following table gives.

.. table::

   ============ ===== ========================================= =====================
   Net          Gate  Inputs                                    Spare
   ============ ===== ========================================= =====================
   address_1_0  NOR2  data_address[0], [1] (QN)                 spare_042_nor2_0
   address_3_2  NOR2  data_address[2], [3] (QN)                 spare_042_nor2_1
   address_5_4  NOR2  data_address[4], [5] (QN)                 spare_037_nor2_0
   address_7_6  NAND2 data_address[6], [7] (QN)                 spare_042_nand2_1
   address_9_8  NAND2 data_address[8], [9] (QN)                 spare_042_nand2_0
   valid_7_6    NOR2  data_valid (QN), address_7_6              spare_035_nor2_1
   read_5_4     NAND2 data_write (QN), address_5_4              spare_037_nand2_1
   read_9_4     NOR2  address_9_8, read_5_4                     spare_037_nor2_1
   low_half     NAND2 address_1_0, address_3_2                  spare_048_nand2_1
   high_half    NAND2 valid_7_6, read_9_4                       spare_037_nand2_0
   hit          NOR2  low_half, high_half                       spare_048_nor2_0
   decode       BUF   hit                                       spare_042_buf
   ============ ===== ========================================= =====================

Each bit passes through a spare AO21 ahead of its port's existing output
buffer, with A1 on the decode, A2 on a spare tie cell of its own cluster
and B on the old data, so the port keeps its BUFx6f or BUFx3 driver (an x1
spare at the port would miss the output slew limit). The port buffer keeps
its data net and wire, which the AO21 now drives, and the old driver moves
to a new net into B. The bit's value
is the tie that A2 reads: TIEHI for bits 1 and 5, TIELO for the others. A
later revision changes only which tie each bit reads, one short wire per
bit, and the decode stays.

13.2 Choice of spares
---------------------

The spares are chosen by script from the free ones by distance and load.
The merges are taken first: the cost of a bit is the wire from its data
net's driver to the AO21 and on to its port buffer, and the cheapest free
pair of bit and AO21 is taken until every bit has one. The AHB-Lite port
buffers stand within 3 um of each other at the south edge, near x = 79 um,
so the eight AO21 come from the eight clusters nearest them (037, 042,
048, 035, 038, 030, 043 and 054, 5 to 25 um away), at an estimated 4 to
56 um of wire per bit. Each decode gate then takes the free NAND2 or NOR2
nearest the middle of its inputs, from the registers outward, which puts
the tree in clusters 037, 042, 035 and 048, 4 to 11 um from its inputs.
The decode buffer is the free BUFx2 nearest the middle of the merges. Every
decode gate has one load, the buffer eight, and each of the twelve
registers one more than before.

13.3 Metal-only procedure
-------------------------

``make metal`` runs the procedure of section 12.4 as a scripted stage on
the database after the Vt-swap ECO (``eco/revision.tcl``):

1. Start. The stage stops unless the rebuilt DEF has the SHA-256 of the
   release 2.1 hand-off DEF of run r12, recorded in
   ``eco/release_2_1.sha256``. The tool versions of that run are given in
   tools/README.rst.
2. Edit. The 28 spares are wired in place. No instance is added, removed,
   moved, resized or swapped, fill, taps and ties included. The edit writes
   the change list (``changes.txt``) and the list of the 52 changed nets:
   20 new nets, the 8 data nets, the 12 register outputs, which gain a
   load, and the 12 tie nets that lost or gained a pin. Every changed net
   keeps its wire.
3. Trim. Wire that a removed pin leaves open is cut back, piece by piece,
   as long as the piece lies on M2 to M4 or V1 to V3 (``eco/revision_trim.py``).
   Wire on other layers stays, with what holds it.
4. Route. In a session of its own, read from the trimmed DEF, every other
   net, clock nets included, is made special and its wires become special
   wiring, and the changed nets are routed on M2 to M4. The router draws
   anew any net that has wire above its top layer. Bit 1's data net runs on
   M5 in release 2.1, so in the session its kept wire is held as special
   wiring, the port buffer's pin, which that wire reaches, leaves the net,
   and a pin at the wire's open end on M4 takes its place. The merge gate's
   output is then routed to that end.
5. Splice and finish. The changed nets' wires are spliced into the trimmed
   DEF, and for bit 1's data net added to its kept wire. The spliced DEF
   gives the database, netlist and parasitics, and the router's check of
   the whole layout must find no violation.
6. Masks. The release 2.2 GDS is compared with release 2.1's layer by
   layer, and the layouts of the cells cell by cell
   (``scripts/changed_masks.py``). The list of changed masks must hold only
   M2 to M4 and V1 to V3.

No cell can be resized or added, so timing, slew and capacitance rest on
the choice of spares and on the wiring. The kit has no antenna rules, so
sign-off's antenna check has nothing to judge. The record gives the
longest new piece of wire and the most new wire on one net for each layer
instead.

13.4 Change list
----------------

The change list names every used spare gate and every spare tie cell that
a used gate reads, with its cell, cluster and function. Every step that
knows spares takes "used" from it and not from the prefix alone: the
isolation check and the removal of spares ahead of the equivalence proof,
the hand-off spare list, which keeps only the free spares, the Vt-mix,
gated-share and idle figures, which count the used spares as logic, and
the stock timer. The spare section of the floorplan check
(``scripts/check_spares.tcl``) runs on the metal layout with the listed
cells excepted from its wiring rules. Two planted faults fail the
isolation check: a used gate left off the list, and a used gate's tie cell
left off the list.

13.5 Verification
-----------------

The checks of the release are listed in the following table. Sign-off runs
``signoff/srstrack_metal.toml``, whose frozen table holds the base layers,
ports, pins, outline, clock tree and every routing and via layer of the
release 2.1 hand-off DEF, except on the 52 changed nets, and caps the count
of rerouted nets at 52. Its goals keep release 2.1's cell area, cell count,
leakage and power.

.. table::

   ============================== ===============================================================
   Check (make target)            What it shows
   ============================== ===============================================================
   revision-bench-locked          the locked bench's twelve runs, unchanged, on the patched RTL
   revision-bench                 the REVISION cases: a read, a write then a read, halfword,
                                  byte and misaligned accesses (ERROR), 0x0F8, 0x100 and the
                                  aliases of 0x0FC above bit 7 (zero), a read during core reset
                                  and in the first cycle after each reset ends
   metal-start                    the start DEF is release 2.1's, by checksum
   metal-frozen-check             the committed frozen table follows the ECO's changed nets
   metal-isolation                free spares reach no kept cell or port, with the change list
   metal-equivalence              the metal netlist against the patched RTL, used spares kept
   metal-check-spares             the spare plan on the metal layout, listed cells excepted
   metal-paths                    setup and hold to ahb_hrdata[7:0] through the old data nets
                                  and through the decode, at SS, TT and FF in both modes
   metal-wires                    new wire and vias by layer
   metal-masks                    the masks that changed, from the two GDS files
   metal-netlist-bench            the patched bench's runs on the metal netlist from X, all
                                  ones and a random start
   ============================== ===============================================================

The new paths run on ahb_hclk from the address-phase and data-phase
registers to ahb_hrdata[7:0], inside the AHB-Lite budget (900 ps outside
the block at 2 ns). The timer sees them only on bits 1 and 5, since the
tie cells hold A2 low on the others. The merge gate also lengthens the
existing read paths of the eight bits. In shift the new gates stand
between scan flip-flops and ports only, so no chain changes.

13.6 Targets
------------

The targets of release 2.2 are those of release 2.1 (section 12.6), as
measured in run r12, on the release 2.2 layout, and the following.

.. table::

   ========================= ==================================================================
   Target                    Limit
   ========================= ==================================================================
   REVISION                  0x0000_0022 at 0x0FC; a write ignored; ERROR cases as at every
                             address; every other address unchanged
   start of the ECO          the release 2.1 hand-off DEF, by checksum
   base layers and wiring    no instance added, removed, moved, resized or swapped; no wire
                             changed but on the change list's nets
   masks changed             M2 to M4 and V1 to V3 at most, from the GDS comparison
   cells used                spare cells only, listed with their tie cells; free spares
                             isolated
   ========================= ==================================================================
