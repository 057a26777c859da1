.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers, formats and ordering rules
.. ----------------------------------------------------------------------------

=======================================
Antisana-SRSTrack interface
=======================================

Antisana-SRSTrack keeps the uplink channel of 32 users on 32 subbands for one
group of eight antennas. It holds 1,024 entries, sounds an entry each time an
estimate for it arrives, and on every slot strobe walks all entries, predicts
the unsounded ones and streams every entry to the beamforming weight engine.
This document gives everything that is seen at the ports and registers. It is
the reference for the testbench and the reference model.

1. Ports
========

The block has two clocks that are asynchronous to each other. Every input is
sampled and every output is launched at the rising edge of the clock named in
the table below.

.. table::

   ====================== ===== ====== ========= ==========================================
   Port                   Dir   Width  Clock     Function
   ====================== ===== ====== ========= ==========================================
   core_clk               in    1      .         core clock, 1.41 GHz (709 ps)
   core_rst_n             in    1      core_clk  core reset, active low, synchronous
   ingress_tvalid         in    1      core_clk  estimate stream, AXI4-Stream slave
   ingress_tready         out   1      core_clk
   ingress_tdata          in    256    core_clk
   egress_tvalid          out   1      core_clk  entry stream, AXI4-Stream master
   egress_tready          in    1      core_clk
   egress_tdata           out   256    core_clk
   egress_tlast           out   1      core_clk  last entry of a walk
   slot_strobe            in    1      core_clk  slot boundary, one strobe per cycle high
   ahb_hclk               in    1      .         fabric clock, 500 MHz (2.0 ns)
   ahb_hresetn            in    1      ahb_hclk  fabric reset (the bus HRESETn), active low
   ahb_hsel               in    1      ahb_hclk  AHB-Lite slave
   ahb_haddr              in    12     ahb_hclk
   ahb_htrans             in    2      ahb_hclk
   ahb_hwrite             in    1      ahb_hclk
   ahb_hsize              in    3      ahb_hclk
   ahb_hwdata             in    32     ahb_hclk
   ahb_hready             in    1      ahb_hclk
   ahb_hreadyout          out   1      ahb_hclk
   ahb_hresp              out   1      ahb_hclk
   ahb_hrdata             out   32     ahb_hclk
   scan_en                in    1      both      scan shift enable, 0 in functional mode
   scan_in                in    16     both      scan chain inputs
   scan_out               out   16     both      scan chain outputs
   ====================== ===== ====== ========= ==========================================

Scan chains are stitched in the layout. In the RTL, scan_in is not read and
scan_out is driven low. scan_en is the test enable of every clock gate.

ahb_hclk may be stopped, held low, for any number of cycles while core_clk runs.
The core goes on accepting estimates, taking strobes and walking, except after a
core reset, when it waits for the control word (section 7). Every bound
that this document gives in ahb_hclk cycles counts only the cycles in which
ahb_hclk runs. Section 5 gives what STATUS and COUNTS show after a restart.

2. Formats
==========

2.1 Samples and coefficients
----------------------------

A sample is complex, with I and Q as 12-bit two's complement fractions (Q1.11,
-1.0 to 1 - 2^-11). A sample occupies 24 bits with I in the upper 12. A
coefficient is complex with I and Q in Q1.15, 32 bits with I in the upper 16.

2.2 Ingress word
----------------

An estimate is one beat of the ingress stream.

.. table::

   ========= =========================================================
   Bits      Content
   ========= =========================================================
   191:0     eight samples, antenna a in bits 24a+23:24a
   201:192   entry index, user in 201:197 and subband in 196:192
   211:202   slot tag
   255:212   ignored
   ========= =========================================================

2.3 Egress word
---------------

Each walk sends every entry once, in index order 0 to 1,023, one beat an entry.

.. table::

   ========= =========================================================
   Bits      Content
   ========= =========================================================
   191:0     eight samples of the entry after the walk (section 4.3)
   223:208   coefficient I set by the walk
   207:192   coefficient Q set by the walk
   233:224   entry index
   243:234   slot number that the walk closes
   255:244   zero
   ========= =========================================================

egress_tlast is high with entry 1,023 and low otherwise.

2.4 Entry contents
------------------

Each entry holds a state word of 192 bits (eight samples, laid out as in the
ingress word) and an accumulator word of 128 bits. The accumulator word is
returned by the read-back registers in this layout.

.. table::

   ========= ========== ===========================================================
   Bits      Name       Content
   ========= ========== ===========================================================
   27:0      RQ         correlation accumulator, Q part, 28-bit two's complement
   55:28     RI         correlation accumulator, I part, 28-bit two's complement
   83:56     P          power accumulator, 28-bit two's complement, never negative
   99:84     CQ         stored coefficient, Q part
   115:100   CI         stored coefficient, I part
   125:116   SLOT       slot of the last sounding
   126       SEEN       the entry has been sounded since the clearing sweep
   127       SOUNDED    the entry has been sounded since the last walk
   ========= ========== ===========================================================

After the clearing sweep every entry holds a zero state and an accumulator word
with CI = 0x7FFF and every other field zero.

3. Arithmetic
=============

The reference model defines every bit. The rules below are exact, and every
intermediate value is wide enough to hold it without loss.

3.1 Rounding and saturation
---------------------------

Rounding is half up. For an integer x and a shift s of at least one,

   rnd(x, s) = floor((x + 2^(s-1)) / 2^s)

and rnd(x, 0) = x. Saturation to n bits clamps to the range -2^(n-1) to
2^(n-1) - 1. Every result is rounded first and saturated second.

3.2 Advance
-----------

An unsounded entry is advanced at the walk by its stored coefficient c. For
each antenna with state sample x,

   yI = sat12(rnd(CI * xI - CQ * xQ, 15))
   yQ = sat12(rnd(CI * xQ + CQ * xI, 15))

3.3 Sounding
------------

An estimate with samples n overwrites the state, whose old samples are o. The
accumulators are updated from the instantaneous sums over the eight antennas

   rI = sum(nI * oI + nQ * oQ)
   rQ = sum(nQ * oI - nI * oQ)
   p  = sum(oI * oI + oQ * oQ)

which need no rounding and lie within plus or minus 2^26. Each accumulator A
(RI, RQ or P) with its instantaneous value x then takes

   A' = A + rnd(x - A, k)

where k is the forgetting shift (0 to 8, section 5). The new value always lies
between A and x, so it stays within 28 bits and never saturates. The rounding of
the difference keeps the update unbiased to within half an LSB of the shifted
difference. An accumulator stops moving once x - A is below 2^(k-1) in
magnitude. This dead band is the reason that k is limited to 8.

3.4 Coefficient
---------------

The walk sets the coefficient of every entry from RI, RQ and P as read. When
P is zero the coefficient is CI = 0x7FFF, CQ = 0. Such an entry has had no old
state to correlate with, and this coefficient holds its state unchanged (the
rounding of 3.2 returns every 12-bit sample exactly), so that a first estimate
survives until a later sounding can correlate with it.

Otherwise the divisor is D = max(P, B), where B is an upper bound of the
magnitude of R. With u = max(abs(RI), abs(RQ)) and v = min(abs(RI), abs(RQ)),

   B = floor(max_j(u * Cj + v * Sj) / 4096) + floor(u / 4096) + 2

over the eight constant pairs below, which are 4096 cos(t) and 4096 sin(t) at
t = (2j + 1) pi / 64, divided by cos(pi / 64) and rounded up.

.. table::

   === ====== ======
   j   Cj     Sj
   === ====== ======
   0   4096   202
   1   4057   602
   2   3979   997
   3   3862   1382
   4   3708   1754
   5   3518   2109
   6   3294   2443
   7   3039   2755
   === ====== ======

B exceeds abs(R) by at least u/4096 and, for abs(R) above 4,096, by at most 0.22%.
The coefficient is

   CI = floor((RI * 2^16 + D) / (2 D))
   CQ = floor((RQ * 2^16 + D) / (2 D))

which is R / D in Q1.15 rounded half up. A ratio whose magnitude is below
about 0.997 takes D = P and is exact. A larger one keeps its phase, and its
magnitude stays below one, since each part is at most 32,764 in magnitude.

4. Operation
============

4.1 Slot counter and strobes
----------------------------

The core keeps a 10-bit slot counter, zero after core_rst_n. Every cycle in
which slot_strobe is sampled high is one strobe. A strobe sampled at edge n
changes the counter at edge n+1, to the counter plus one modulo 1,024, or to the
value of a pending counter load (section 5), which takes the place of the
increment.

A strobe that arrives while the core is idle (no clearing sweep, no drain and
no walk under way) closes the slot: the closed slot is the counter value before
the strobe, ingress_tready is low from edge n+1, and the core drains (4.2). A
strobe that arrives during the clearing sweep, a drain or a walk, or while the
core waits for the control word after core_rst_n (section 7), still changes the
counter, sets the sticky OVERRUN flag and starts no walk. The counter therefore
never falls behind the timing unit.

The end of a walk or of the clearing sweep is not seen at the ports, so a
strobe close to it may take either outcome. A strobe sampled at one of the
four edges before the first edge that samples ingress_tready high after a
walk either closes the slot or is an overrun, never both. The same holds for
the four edges before the 256th edge after the first edge that samples
core_rst_n high, which is the first edge that samples ingress_tready high
after the clearing sweep when ENABLE is set.

4.2 Estimates
-------------

An estimate is checked when the port accepts it. Its slot tag is compared with
the counter value before the edge at which it is accepted. An estimate whose
tag matches is applied to its entry. Any other is dropped and counts in
DROPPED. Up to three matching estimates can be held in the block at once (two
in the skid buffer and one in the ingress register).

After a strobe has closed a slot, the estimates already accepted are issued.
When none is left and no operation is in flight, the drain ends: the latest
control word received from the fabric side takes effect (section 5), and the
walk starts if ENABLE is set.

ingress_tready is high only when core_rst_n is high, the clearing sweep has
ended, the control word sent again after core_rst_n has arrived (section 7),
ENABLE is set, no drain or walk holds the port closed, and the skid buffer has
room. It is driven from a register, gated by core_rst_n.

4.3 Walk
--------

A walk issues one operation for each entry, from 0 to 1,023, and carries the
closed slot number. Each operation reads the entry, sets the coefficient from
the accumulators (3.4), and

- for an entry whose SOUNDED bit is clear, advances the state by the stored
  coefficient (3.2) and writes it back;
- for an entry whose SOUNDED bit is set, keeps the state.

The accumulator word is written back with the new coefficient and SOUNDED
clear. The egress word carries the state after the walk and the new
coefficient. Because an unsounded entry's accumulators have not changed since
the previous walk, its stored coefficient equals the new one.

ingress_tready may rise again in the cycle after the walk's last operation has
issued. Estimates for the new slot can then be applied while the walk's last
operations are still in flight.

4.4 Sounding
------------

An applied estimate overwrites the entry's state with its samples, updates RI,
RQ and P (3.3) with the active k, sets SLOT to the tag, and sets SEEN and
SOUNDED. The stored coefficient is kept. Nothing is sent on the egress port.

4.5 Clearing sweep
------------------

When core_rst_n rises, the core writes the cleared contents (2.4) into all
1,024 entries, four banks at a time, in 256 cycles. ingress_tready stays low
until the sweep has ended. A control word that reaches the core during the
sweep takes effect at once, and so does the word sent again after core_rst_n,
whenever it arrives (section 7).

4.6 Rates and latencies
-----------------------

The block is built with four lanes, and two is the accepted lower lane count
(specification, section 2.2). An operation issues at most every second cycle
at four lanes and every fourth cycle at two, on a fixed phase. At both lane
counts each operation reads its entry in the cycle after it issues and writes
it back 14 cycles after it issues. The figures of both lane counts are given
in the following table.

.. table::

   ================================================== ==================== ====================
   Figure                                             Four lanes           Two lanes
   ================================================== ==================== ====================
   operations per cycle, at most                      1/2                  1/4
   read to write-back, SRAM read and write included   14 cycles            14 cycles
   1,024 distinct estimates accepted back to back     at most 2,080 cycles at most 4,160 cycles
   strobe sampled to the walk's TLAST beat accepted   at most 2,080 cycles at most 4,160 cycles
   repeated estimates of one entry, steady state      one every 14 cycles  one every 16 cycles
   ================================================== ==================== ====================

The walk figure holds with egress_tready high and no other traffic. The
estimate figure counts from the edge that accepts the first beat to the edge
that accepts the last, plus one.

4.7 Hold-off
------------

The entry index of the estimate in the ingress register is compared with every
operation in flight, and the issue decision is made in the same cycle. An
estimate whose entry is in flight waits in the ingress register. It issues in
the cycle in which the earlier operation on that entry writes back, or at the
next issue phase after it, so that its read sees the written word. A stream of
estimates for a single entry is therefore accepted at exactly the rate that
section 4.6 gives for repeated estimates, once the skid buffer is full.

Two estimates for one entry that are accepted an even number of cycles t apart,
with nothing else in flight when the first is accepted, issue max(t, 14) cycles
apart. The second waits max(t, 14) - t cycles longer than an estimate for
another entry would, and once the skid buffer is full the estimates behind it
are accepted that much later. At two lanes the same rule holds with 16 in place
of 14, for spacings that are a multiple of four. For other spacings (odd t at
four lanes, t not a multiple of four at two lanes) the pair issues max(t, 14)
cycles apart rounded to an issue phase, up or down by less than one issue
interval.

4.8 Egress
----------

The egress port holds eight words. A walk operation issues only when a place is
free for its word, counting the operations in flight. egress_tvalid is low
whenever core_rst_n is low. While egress_tready is low the walk pauses and the
word on the port stays unchanged until it is accepted.

4.9 Memory clocks
-----------------

From release 1.1 each SRAM macro is clocked only in the cycles in which it
is read or written, and in every cycle of scan shift (scan_en high). Between
accesses the macro gets no clock edge, and its read port keeps its last
output word. The capture register of the bank loads only in the cycle after
a read, so that word is never used. No port, register, latency or rate of
this document differs from release 1.0, and the reference model is the same.

4.10 Core clock at idle
-----------------------

From release 2.0 the core clock is stopped inside the block, at the root of
its tree, while the block is quiet: no walk, sweep or drain in progress, no
operation in flight, no estimate held, no egress word held, no control word
or read-back being taken, and none of the wake conditions below, for eight
consecutive cycles. The following events open the clock for the next edge:

- ``core_rst_n`` low, the fabric reset seen on the core side, or the fabric
  side's answer to a core reset arriving (section 7),
- a beat accepted on the ingress port, or a stale beat dropped,
- a slot strobe,
- a control write or a read-back start reaching the core side.

The ingress handshake, the strobe input, the fabric requests and the status
word to the fabric are served while the clock is stopped, so nothing is seen
at the ports. No port, register, latency or rate of this document differs
from release 1.1. The walk takes the same cycles, an estimate is taken and
held off in the same cycles, and a read-back returns the same word. With
``scan_en`` high the clock runs as in release 1.1. The chip must keep
``core_clk`` running: the block stops its own tree, not the clock at the port.

5. Registers
============

The registers sit on ahb_hclk. Only 32-bit accesses (ahb_hsize = 2) to
word-aligned addresses are allowed. Any other size, and any unaligned address,
gets an ERROR response.
Addresses that the map does not list read as zero and ignore writes, with an
OKAY response. A response is OKAY with no wait state unless this section says
otherwise. An ERROR response has two cycles, the first with ahb_hreadyout low.
An access that gets ERROR changes no register and starts nothing. Bits outside
the listed fields read zero and ignore writes.

.. table::

   ======= =========== ===== ===================================================================
   Address Name        Type  Fields
   ======= =========== ===== ===================================================================
   0x000   CTRL        RW    [0] ENABLE, reset 1; [7:4] K, reset 0
   0x004   SLOT_LOAD   RW    [9:0] value, reset 0; a write requests a counter load
   0x008   STATUS      RO    see below; bit 2 is write-one-to-clear
   0x00C   COUNTS      RO    [15:0] DROPPED; [31:16] WALKS
   0x010   RB_ENTRY    RW    [9:0] entry; a write starts a read-back
   0x020   RB_DATA0-9  RO    0x020 to 0x044: state bits 191:0, then accumulator bits 127:0
   0x0FC   REVISION    RO    [3:0] MINOR, [7:4] MAJOR of the release; 0x23 in release 2.3
   ======= =========== ===== ===================================================================

REVISION was added in release 2.2, where it reads 0x22. In release 2.1 and
earlier 0x0FC is unlisted and reads zero, so a zero there means release 2.1 or
earlier. The value is held in no register, so it reads the same while
core_rst_n is low and in the first read data phase after either reset ends. A
write is ignored with an OKAY response, and an access of another size or
alignment gets ERROR, as at every address.

STATUS holds the following fields.

.. table::

   ======= ============ =========================================================
   Bits    Name         Meaning
   ======= ============ =========================================================
   0       BUSY         a clearing sweep, drain or walk is under way
   1       CLEARING     the clearing sweep is under way
   2       OVERRUN      a strobe came during a sweep, drain or walk, or while the
                        core waited for the control word after core_rst_n (sticky)
   3       CORE_RESET   the fabric half of the crossings is held in reset by a
                        core reset (section 7)
   4       RB_BUSY      a read-back is under way
   25:16   SLOT         slot counter
   ======= ============ =========================================================

K is stored as written up to 8. A value above 8 is stored as 8.

CTRL and SLOT_LOAD form the control word that is sent to the core. Each write to
either sends the latest word. A word also carries the one-shot requests of the
write that sent it: a counter load (from a SLOT_LOAD write) and an OVERRUN clear
(from a write of one to STATUS bit 2). Requests of writes that are sent together
combine, the last load value winning. A control word reaches the core within
eight ahb_hclk cycles of the write, unless the core is in reset. ENABLE and K
take effect at the end of the next drain, or at once during a clearing sweep. A
counter load takes effect at the next strobe. The whole control word, without
its one-shot requests, is sent again when either reset ends (section 7 gives
when after a core reset).

CORE_RESET and RB_BUSY are the fabric side's own state and are current in every
read. The other STATUS fields and COUNTS are a copy of the core's state that is
refreshed at least every 16 ahb_hclk cycles. After an OVERRUN clear the bit may
read one for that time. While CORE_RESET reads one, the other STATUS fields and
COUNTS read zero or their values from before the reset, and they may still do
so for up to 16 ahb_hclk cycles after it clears. DROPPED saturates at 0xFFFF.
WALKS counts walks modulo 2^16 and increments when a walk's last operation
issues.

The copy is not refreshed while ahb_hclk is stopped, and a read just after the
clock restarts may return the values from before the stop. From the 16th
ahb_hclk cycle after the restart, STATUS and COUNTS show the core's current
values, whichever fields changed during the stop. The status crossing first
completes the transfer that was open at the stop and then sends the current
state, which takes at most eight ahb_hclk cycles at the clock frequencies of
section 1.

A write to RB_ENTRY starts a read-back of that entry, which issues as an
operation in the core. It passes the same hold-off compare as an estimate and
never writes the entry. When it has been read, RB_DATA0 to RB_DATA9 hold the
state word (RB_DATA0 holds bits 31:0) and then the accumulator word. RB_BUSY
reads one from the first transfer after the RB_ENTRY write until RB_DATA holds
the result. At the clock frequencies of section 1 it clears within 20 ahb_hclk
cycles of the RB_ENTRY write, or of the end of the clearing sweep for a write
during it. A write to RB_ENTRY gets an ERROR response and is ignored while
RB_BUSY is set or while CORE_RESET is set.

6. Ordering
===========

The table below gives the outcome wherever two requests meet on one entry,
bank, register or port. Where the order is free, the table says so.

.. table::

   ========================================= ====================================================================
   Case                                      Outcome
   ========================================= ====================================================================
   estimate for an entry in flight           held in the ingress register until that entry writes back (4.7)
   two estimates for one entry in a slot     both applied, in order of acceptance
   estimate against strobe                   an estimate accepted at or before the edge that changes the counter
                                             is checked against the old counter and applied before the walk
   strobe during sweep, drain or walk        counter changes, OVERRUN set, no walk
   read-back against sounding of its entry   the read-back waits for the sounding's write-back if the sounding
                                             issued first; otherwise it reads the old word. The order of issue
                                             between a read-back and an estimate is free
   read-back during a walk                   returns the entry as walked if the walk's operation issued first,
                                             as before the walk otherwise
   read-back during the sweep                issues after the sweep
   control write against traffic             takes effect at the end of the next drain; every operation of one
                                             slot sees one ENABLE and one K
   counter load against strobe               a load that reaches the core before the strobe replaces that
                                             strobe's increment; otherwise it waits for the next strobe
   two banks in one cycle                    reads fall on odd and writes on even cycles of the issue phase, so
                                             a bank never reads and writes in one cycle
   ========================================= ====================================================================

7. Resets
=========

Both resets are synchronous and active low, each timed against its own clock.
They may be asserted alone or together, in any order.

.. table::

   ============= ========================= =============================================================
   Reset         Minimum length            Effect
   ============= ========================= =============================================================
   core_rst_n    16 core_clk cycles        clears the core, the core half of every crossing and the slot
                                           counter; ingress_tready and egress_tvalid are low at once, from
                                           the reset input itself; the fabric side sees CORE_RESET
                                           within three running ahb_hclk cycles, and clears its half of
                                           every crossing; the clearing sweep follows
   ahb_hresetn   4 ahb_hclk cycles         clears the registers and the fabric half of every crossing; the
                                           core clears its half within three core_clk cycles, drops a
                                           control word that it has received but not made active, its
                                           counter load included, and keeps its active ENABLE and K
                                           until the re-sent word takes effect
   ============= ========================= =============================================================

The minimum lengths cover the two-stage synchronizer that carries each reset into
the other domain, and the clearing of both halves of each crossing.

Whatever ahb_hclk does during a core reset, no control word, counter load,
OVERRUN clear or read-back requested before the reset is taken or issued by the
core after it. The core side holds the reset until the fabric side has seen it.
CORE_RESET reads one from within three running ahb_hclk cycles of the
assertion, or of the first running cycle if ahb_hclk is stopped then, until
after core_rst_n has ended. Within 10 running ahb_hclk cycles of the end of
core_rst_n, counted from the first running cycle after it if ahb_hclk is
stopped then, CORE_RESET clears and the fabric side sends the control word
again, without its one-shot requests, to the core.

A counter load, OVERRUN clear or RB_ENTRY write made in the running cycles
before CORE_RESET reads one counts as made before the reset. It gets OKAY, the
load and the clear are dropped and the read-back is abandoned as below. With
ahb_hclk running these are the three cycles after the assertion. After a core
reset that ended while ahb_hclk was stopped, a write in the first three running
cycles after the restart, in which CORE_RESET may still read zero, may also
count as made before the reset. CTRL keeps a value written then, and the word
sent again carries it.

After core_rst_n the core keeps ingress_tready low and starts no walk until that
word has arrived, and the word takes effect at once, so the core never runs
with an ENABLE or K that CTRL does not hold. While ahb_hclk is stopped the core
therefore waits, and a strobe changes the counter and sets OVERRUN. The wait
also ends when the fabric reset is seen on the core side, because CTRL then
holds the values that core_rst_n gives (ENABLE 1, K 0).

From the first ahb_hclk edge at which ahb_hresetn is sampled low until it
ends, ahb_hreadyout is high and ahb_hresp is OKAY, as AHB-Lite requires of a
slave. Both come from registers, so the reset input has no path to an output. ahb_hresetn is the bus reset, shared with the
master, which drives IDLE transfers until it ends. ahb_hresetn clears RB_DATA
to zero and cancels a read-back under way: the core drops the request if it has
not issued, and its result if it has, so no result reaches the registers after
the reset. A read-back under way when core_rst_n is asserted is abandoned:
RB_BUSY clears once CORE_RESET is seen, and RB_DATA then holds either its old
contents or the whole result, if the result had already entered the crossing.
A walk cut by core_rst_n ends without a TLAST beat.

In the first cycle after core_rst_n rises the ports behave as in any cycle of
the clearing sweep. In the first cycle after ahb_hresetn rises an access is
taken and answered normally.
