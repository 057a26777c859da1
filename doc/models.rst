.. ----------------------------------------------------------------------------
.. models.rst  Protocol models of the ordering rules
.. ----------------------------------------------------------------------------

=======================================
Antisana-SRSTrack protocol models
=======================================

Two Murphi models check the ordering rules of the block against the
specification (Antisana-SRSTrack interface, sections 4, 6 and 7). The message
model follows the estimates, strobes, walks, read-backs and control words
that pass between the channel estimator, the timing unit, the core, the fabric
side and the beamforming weight engine. The pipeline model follows the issue
pipeline cycle by cycle, with the scoreboard compare and the bank ports. Both
are checked exhaustively by rumur at the smallest size at which requests
collide.

1. Running
==========

models/run.sh (make model) generates each verifier on four threads with
rumur 2025.02.02 (Debian package rumur), compiles it with ``cc -O2 -mcx16``
and runs it. The script exits non-zero if a model finds an error or runs past
300 s, and prints one line per model. The build folder is build/models unless
MODEL_BUILD names another. The last run gave the figures below.

.. table::

   ========== ========================================================= ========== ===========
   Model      Size                                                      States     Time
   ========== ========================================================= ========== ===========
   messages   2 entries, 2 egress credits, 2 held estimates,            7,894,918  117 s
              4 ops in flight, read-backs of entry 0
   pipeline   1 bank of 2 rows, read in c1, write-back in c14,          352,843    134 s
              2 egress credits, 3 held estimates
   ========== ========================================================= ========== ===========

Most of the pipeline time is spent proving the liveness property, which
rumur does on one thread.

2. Properties
=============

Every property below is an assertion, an invariant or a rumur liveness
property. A message that its receiver does not expect in its present state is
an assertion failure.

.. table::

   ============================== ========================================================= ========= =========
   Property                       Check                                                     messages  pipeline
   ============================== ========================================================= ========= =========
   no update is lost              when an op reads its entry, no earlier write to that      yes       yes
                                  entry is still outstanding
   one walk per closing strobe    the weight engine takes entries in index order with       yes       yes
                                  TLAST on the last, only while a walk is owed, and every
                                  owed walk is delivered
   walk only after the drain      no estimate is held when a walk op issues                 yes       yes
   bank never reads and writes    no bank has a read (c1) and a write (c14 or the sweep)    .         yes
                                  in one cycle
   read-back never writes         no write enable in c14 for a read-back                    .         yes
   no overflow                    scoreboard, skid buffer, egress FIFO, crossings           yes       yes
   read-back replies              a reply lands only while RB_BUSY is set, and RB_DATA      yes       .
                                  takes only the result of the read-back under way
   no request across a reset      after core_rst_n the core takes no control word,          yes       .
                                  counter load, OVERRUN clear or read-back request
                                  sent or written before it, after ahb_hresetn none
                                  sent before the core saw it, and no request twice
   dropped word stays dropped     a control word or counter load that the core received     yes       .
                                  before it saw ahb_hresetn never takes effect after it
   nothing deadlocks              from every state the block can return to quiet            yes       yes
   ============================== ========================================================= ========= =========

Quiet means idle with nothing held, in flight or in the egress FIFO, no walk
owed and no read-back under way. In the message model it also means that both
halves of every crossing are out of reset, that the core no longer waits for a
control word and that no control word is pending or open. Because a reset
brings any state back to quiet, the message model judges liveness with resets
held off. Each of its states has a copy from which no further reset can be
asserted and no register is written, and that copy must reach quiet by the
block's own steps.

3. Message model
================

3.1 Agents
----------

Time is abstract. Each rule is one event, and ops write back in issue order
at any later time. The agents and what each one accepts are listed below.

.. table::

   ================ ============================================= ===================================================
   Agent            Sends                                         Accepts
   ================ ============================================= ===================================================
   estimator        estimates tagged by entry and slot            nothing (ingress_tready is read by the core)
   timing unit      strobes                                       nothing
   core             walk words, read-back replies                 estimates only while ready, control words,
                                                                  one read-back request at a time
   weight engine    nothing                                       words in index order while a walk is owed
   fabric side      CTRL writes, load requests (SLOT_LOAD and     a reply only for the read-back under way,
                    the OVERRUN clear), RB_ENTRY writes           acknowledges only for an open control word
   ================ ============================================= ===================================================

A strobe is sampled first and changes the counter as a separate event, so an
estimate can still be accepted against the old counter in between. Both
resets can be asserted and released in any order and at any time, within the
rules of section 3.3.

3.2 Crossings and resets
------------------------

The crossings follow the RTL. Each is a toggle request whose data waits in a
launch register: the control word, the read-back request and the read-back
reply. Every crossing has a fabric half and a core half, and each half has its
own reset. A synchronizer is followed as the number of changes of its source
that the receiver has not yet seen. The receiver sees them in order, one per
step of its own. A synchronizer held in reset drops what it holds and samples
its source again when the reset ends. The fabric side's steps can be withheld
for any time, which stands for a stopped or slow ahb_hclk, so a core reset can
start and end without a fabric step. The core's steps cannot be withheld,
because core_always_on_clk never stops.

The signals that cross between the halves are listed below.

.. table::

   ========================== ============== ==================================================
   Signal                     From           Effect at the receiver
   ========================== ============== ==================================================
   reset request              core           fabric half in reset while it is seen
   answer                     fabric         core half in reset while it is seen, held request
                                             cleared
   ahb_hresetn                fabric         core half in reset while it is seen, received
                                             word and counter load dropped, wait ended
   control request toggle     fabric         a change is a control word
   control acknowledge        core           a change closes the control handshake
   read-back request toggle   fabric         a change is a read-back request
   read-back response toggle  core           RB_DATA loads the capture register while
                                             RB_BUSY is set
   ========================== ============== ==================================================

The reset request is high while core_rst_n is low and stays high after it
until the answer is seen. The answer is the request as the fabric side sees
it. The fabric half is in reset while ahb_hresetn is low or the request is
seen. The core half is in reset while core_rst_n is low, the fabric reset is
seen, the request is held or the answer is seen, so it leaves reset after the
fabric half. The fabric half sets a pending word in reset, so the whole word
without its one-shot requests is sent again when the reset ends. After
core_rst_n the core keeps the port closed and starts no walk until a control
word arrives, which takes effect at once, or the fabric reset is seen.

Each launch register records whether it has been taken or was sent before a
reset, and the capture register whether it holds the result of the read-back
under way. The checks of section 2 read these records, which have no effect on
the block.

3.3 Timing
----------

The rules below bound the abstract time of section 3.1. They follow from the
clock frequencies in section 1 of the specification and the reset lengths in
its section 7.

.. table::

   ==== ====================================================== ==============================================
   Rule Behaviour                                              Reason
   ==== ====================================================== ==============================================
   1    a change from the fabric side reaches the core         two core_clk cycles (1.42 ns) are less than
        before the fabric side launches another change to it   one ahb_hclk cycle (2.0 ns)
   2    the fabric side can miss a pulse from the core, and    ahb_hclk can be slow or stopped
        a third change in flight to it cancels the last one
   3    a signal that clears a half is seen before the         it changes at least one source cycle earlier
        toggles that it clears, and a toggle change launched   and passes a synchronizer of the same depth
        behind it is dropped
   4    ahb_hresetn rises only after the core has seen it      minimum length of 4 ahb_hclk cycles
        fall
   5    an answer on its way when core_rst_n falls has         minimum length of 16 core_clk cycles
        landed when core_rst_n rises
   6    a read-back is captured and its reply launched in      the capture follows the issue by one cycle,
        the event that issues it                               far less than any reset takes to cross
   ==== ====================================================== ==============================================

The RTL depends on rules 1 and 5. With two changes of one signal allowed in
flight to the core, the fabric half can leave reset and sample the control
acknowledge before the core has cleared it, and the model reports an
acknowledge with no control word open. Without rule 5, a held request can be
cleared by the answer to an earlier core reset, and the core takes a counter
load that was written before core_rst_n.

3.4 What it leaves out
----------------------

The counter value, K, OVERRUN, DROPPED, WALKS and the status crossing are not
modelled. The tag of an estimate is free, so only estimates that match the
counter are followed. A counter load and an OVERRUN clear share the pending
and launch registers, and they are followed as one request with no value.
ENABLE stands for ENABLE and K, so a word received before ahb_hresetn is
caught taking effect only where its ENABLE differs from the active one.
Read-backs are of entry 0 only, because entry 1 adds only mirror cases. Entry
contents are reduced to the count of writes still owed to each entry, and the
slot number of an egress word is not carried. ERROR responses are left out,
apart from the RB_ENTRY writes that are ignored while RB_BUSY or CORE_RESET is
set.

4. Pipeline model
=================

4.1 Timing
----------

One rule is one core_clk cycle. Its parameters are the inputs sampled at the
closing edge (an ingress beat, slot_strobe, egress_tready, a read-back
request) and the source that the arbiter picks. Ops issue in even cycles
only, read their entry in c1 and write back in c14. The scoreboard compare
covers ops issued 1 to 13 cycles earlier, so a held op issues in the cycle in
which the earlier op on its entry writes back. A walk op issues only when the
egress FIFO has a place for its word, counting walk ops in flight. The drain
ends when nothing is held and no op is in flight. The clearing sweep writes
every bank in each of its cycles, and nothing issues until it ends.

4.2 Size
--------

Both entries share one bank, so every read can meet every write. Banks are
independent and are selected by entry bits, so a second bank adds ops that
cannot collide with the first and is left out. The latency is kept at 12
cycles, not shortened, because the hold-off window and the read and write
phases are what the model is for. Three entries in two banks gave 5.8 million
states and about 2 minutes without the liveness proof, which would then run
far past the limit.

4.3 What it leaves out
----------------------

Resets after the first clearing sweep, slot tags (every beat matches) and
ENABLE are not modelled. A read-back request arrives at the core at any time
when none is waiting, which allows more overlap than the crossing would.

5. Decisions
============

The specification leaves the points below open. The models take the reading
given here, and the RTL and testbench should take the same.

- A strobe closes a slot if the core is idle in the cycle in which the counter
  changes. A strobe whose counter change falls in the cycle that issues the
  last walk op is an overrun.
- The drain waits for every op in flight, read-backs included. A read-back
  that has not yet issued does not hold the drain and may issue during the
  walk.
- The scoreboard compare holds an estimate or read-back behind any op in
  flight on its entry, walk ops and read-backs included. Walk ops themselves
  pass no compare, because the drain has emptied the pipeline and a read-back
  writes nothing.
- The order of issue between a held estimate, a waiting read-back and a walk
  op is free. The models try every choice.
- A walk cut by core_rst_n ends without TLAST, and the next walk starts at
  entry 0. The weight engine (and the testbench) must drop the partial walk.
- On ahb_hresetn the core drops a control word that it has received but not
  yet made active, and keeps its active ENABLE.
- On ahb_hresetn the core drops a read-back request that has not issued and
  sends no reply for a read-back in flight (section 6.1).

6. Findings
===========

6.1 Fabric reset against a read-back in the core
------------------------------------------------

Section 7 of the specification clears the registers and both halves of every
crossing on ahb_hresetn. A read-back that has already reached the core is in
neither half, because it waits in the core (behind an op on its entry, or for
the clearing sweep to end) or is in the pipeline. Its reply then lands after
the reset. With the specification read literally, the message model fails as
follows.

.. table::

   ==== ========================================================== ========= ==========
   Step Event                                                      RB_BUSY   Reply
   ==== ========================================================== ========= ==========
   1    both resets end, RB_ENTRY = 0 is written                   1         .
   2    the request reaches the core and the read-back issues      1         .
   3    ahb_hresetn is asserted, and the core clears its half      0         .
   4    the read-back completes and its reply enters the crossing  0         entry 0
   5    ahb_hresetn is released, RB_ENTRY = 1 is written           1         entry 0
   6    the reply for entry 0 lands as the answer for entry 1      0         .
   ==== ========================================================== ========= ==========

Without step 5 the reply lands with RB_BUSY clear and overwrites the zeroed
RB_DATA. When the request is still waiting for the sweep at step 3, a second
RB_ENTRY write after the reset puts two requests in the core. The
specification should state that ahb_hresetn cancels a read-back in the core,
both the waiting request and the reply of one in flight. The models assume
this.

6.2 Core reset against a reply in the crossing
----------------------------------------------

The specification says that RB_DATA keeps its old contents when core_rst_n
cuts a read-back. A reply that has already entered the crossing can still
land during the three ahb_hclk cycles before CORE_RESET is seen. The message
model, with that rule checked strictly, fails after RB_ENTRY = 0 is written,
the read-back completes, its reply enters the crossing, and core_rst_n is
asserted before the reply lands. The specification should allow RB_DATA to
take the whole result of that read-back, and the RTL must not let a reply be
cleared while the fabric side is taking it. The models accept either outcome.

6.3 Hold-off release
--------------------

Releasing the hold-off one cycle early (at c11, with the write-back then in
c12) changes nothing, because no op can issue in that cycle. The pipeline model
gave the same 228,695 states. Releasing it one issue phase early (at c10) loses
an update.

6.4 Other rules
---------------

No other fault was found. Every row of the ordering table in the
specification holds at these sizes.

7. Checks seen to fail
======================

Each model was run on copies with one rule broken. Every break below was
caught, apart from the c11 release of section 6.3. These runs were made while
the write-back was in c12, before the coefficient moved it to c14. The cases
named c13, c11 and c10 are the same breaks one and two cycles before that
write-back. They were not run again with c14.

.. table::

   ============ ==================================================== ===================================== ==========
   Case         Change                                               Caught by                             States
   ============ ==================================================== ===================================== ==========
   m_drain      messages, drain ends with an op in flight            update lost (walk op reads an entry   1,385
                                                                     still owed a write)
   m_holdoff    messages, no hold-off for estimates                  update lost                           328
   m_deadlock   messages, read-backs issue only when idle and the    liveness                              1,134,152
                drain waits for them
   m_ahbrb      messages, ahb_hresetn keeps the core's read-back     second read-back request in the core  7,325
                (section 6.1)
   m_ahbrb3     messages, ahb_hresetn keeps a read-back in flight    read-back reply for another entry     32,462
                (section 6.1)
   m_corerb     messages, strict core_rst_n rule (section 6.2)       RB_DATA changed after core_rst_n      7,173
   p_odd        pipeline, write-back in c13                          bank reads and writes in one cycle    61,921
   p_early2     pipeline, hold-off released at c10                   update lost                           54,641
   p_early1     pipeline, hold-off released at c11                   not caught (section 6.3)              228,695
   p_rbwrite    pipeline, read-back with writes enabled              update lost                           7,115
   p_deadlock   pipeline, read-backs blocked in the drain and the    liveness                              228,691
                drain waits for them
   ============ ==================================================== ===================================== ==========

8. Testbench cases
==================

The counterexamples above become the following testbench cases.

- Write-back in c13. A read-back of entry 0, a sounding of entry 1 two cycles
  later, and an estimate of entry 0 held behind the read-back, so that entry 0
  issues 12 cycles after entry 1. Both entries must be in one bank,
  with the bank wrapper's read and write check enabled.
- Hold-off released early. A sounding of an entry followed 10 cycles later by
  a read-back of the same entry, which must return the sounded word.
- Drain with an op in flight. An estimate accepted in the cycle before the
  strobe takes effect, which the walk must show as sounded.
- Two estimates of one entry back to back, both applied in order.
- A read-back request that arrives during the drain. The walk must still
  start, and the read-back must complete.
- ahb_hresetn while a read-back waits for the clearing sweep, and while one is
  in the pipeline, each followed by RB_ENTRY of another entry. RB_DATA must
  hold that entry and nothing from before the reset.
- core_rst_n in each cycle after a read-back completes. RB_DATA must hold
  either the old contents or the whole result.
- core_rst_n during a walk. The egress stream ends without TLAST, and the next
  walk starts at entry 0.
