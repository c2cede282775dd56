.. ----------------------------------------------------------------------------
.. registers.rst : register file, crossings and output stream
.. ----------------------------------------------------------------------------

======================================
Register File and Output Stream Units
======================================

1. Design
=========

``apb_regs`` is the APB3 slave of the block. Its registers, read data path and
interrupt logic run on ``pclk`` and are reset by ``presetn`` through a
``reset_sync`` instance. Its sub-module ``apb_regs_core`` runs on the free
branch of ``clk_core`` and is reset by the synchronized core reset ``rst_n``.
It holds the configuration that the core uses, the arm count and the core
state that STATUS reports. The two halves talk through one four-phase request
channel, a done handshake and a few status levels. Every word that crosses is
held stable by its sender and copied by the receiver on a synchronized edge.

``stream_out`` runs on the free branch, apart from its entries. It holds the
output points of pass 2 in a 16-entry FIFO, drives the output stream from
registers and raises the stall that freezes the replay pipeline. The entries
are written on the analysis branch, which passes every edge that carries a
push, so the 528 entry flops do not toggle their clocks in armed idle.

This section completes the Lanai-RXM Receiver Block specification, sections
2.3, 4.7 and 7, and the Lanai-RXM Interface Specification, sections 4 and 5,
for these units.

2. Register Access
==================

An access starts on the ``pclk`` edge that ends its setup phase. The read data,
``apb_pready`` and ``apb_pslverr`` are registers loaded on that edge, so a
register access completes in its first access cycle. An arm (a write of 1 to
CONTROL.ARM) or a store read (0x400 to 0x7FC) instead enters the request
channel of section 4, and ``apb_pready`` stays low until it ends. A register
write takes effect on the edge that completes the access.

``apb_paddr[1:0]`` is ignored, so every byte address reads and writes its
word. Fields that the register map does not list read as zero. The signed
result fields CFO_COARSE to TIMING_SLOPE are not sign-extended.

The clamps of the register map are applied when the configuration is copied
into the held words. PRETRIGGER above 3,615 becomes 3,615, SYMBOLS above 48
becomes 48 and a HOLD of zero becomes one. The registers keep the values that
were written.

The ``reset_sync`` instance holds the slave in reset for two ``pclk`` edges
after ``presetn`` rises. An access whose setup phase falls in that time is
started in its access phase instead, and completes after one wait state. An
access is started whenever ``apb_psel`` is high and ``apb_pready`` is low in
the idle state, which covers both cases.

3. Crossings
============

The signals that cross between ``pclk`` and ``clk_core`` are listed below.
Levels pass through their own ``sync_2ff`` instance. Held words are sampled
directly, only while a synchronized level guarantees that they are stable.

.. table:: Crossings

   ============================  ============  ==========  ===========  ===========================================
   Signal                        Direction     Kind        Sync reset   Stable while
   ============================  ============  ==========  ===========  ===========================================
   ``request``                   to core       level       1            .
   ``request_store``             to core       held word   .            ``request`` is high
   ``held_*`` configuration      to core       held word   .            ``request`` is high
   ``held_store_address``        to core       held word   .            ``request`` is high
   ``done_seen``                 to core       level       0            .
   ``answer``                    to pclk       level       1            .
   ``answer_refused``            to pclk       held word   .            ``answer`` is high
   ``core_alive``                to pclk       level       0            .
   ``alive_seen``                to core       level       1            .
   ``state_code[2:0]``           to pclk       levels      0            .
   ``arm_waiting``               to pclk       level       0            .
   ``done_level``                to pclk       level       1            .
   ``sample_reset_active``       to pclk       level       0            .
   ``store_read_data``           to pclk       held word   .            12 core cycles after ``store_read_ack``
   result words                  to pclk       held word   .            from done to the next accepted arm
   ============================  ============  ==========  ===========  ===========================================

The held words have no reset, so a ``presetn`` during an arm never changes a
word that the core is copying, and a core reset while an answer crosses
leaves ``answer_refused`` as the core set it. ``alive_seen`` is the
synchronized ``core_alive`` registered once more on ``pclk`` (section 6.1). Each path from a held word to
its receiving register needs a maximum delay of one core period in the
constraints, as every crossing of the block does.

4. Request Channel
==================

4.1 Handshake
-------------

The ``pclk`` side raises ``request`` with its held words. The core takes the
request on the first free edge at which the synchronized request is high and
its channel is idle, raises ``answer`` with ``answer_refused`` and waits for
the request to fall. The ``pclk`` side ends the APB access on the synchronized
answer, drops ``request``, and starts no further request until it has seen
``answer`` low. The core drops ``answer`` when it sees the request low.

The ``pclk`` side has the states below.

.. table:: pclk side of the channel

   ==================  ============================================================================
   State               Action
   ==================  ============================================================================
   ``ACCESS_IDLE``     Register accesses complete here. An arm or store read moves to
                       ``ACCESS_CHANNEL``.
   ``ACCESS_CHANNEL``  Waits for the synchronized ``answer`` to be low. The access then ends with
                       ``apb_pslverr`` if the synchronized ``core_alive`` is low, or else copies the
                       held words, raises ``request`` and moves to ``ACCESS_CORE``.
   ``ACCESS_CORE``     Ends the access on the synchronized ``answer``, with ``apb_pslverr`` equal to
                       ``answer_refused`` and the store word as read data when a store read is
                       served. It ends the access with ``apb_pslverr`` instead when the
                       synchronized ``core_alive`` falls. Both drop ``request``.
   ==================  ============================================================================

The core side has the states below.

.. table:: Core side of the channel

   ===================  ===========================================================================
   State                Action
   ===================  ===========================================================================
   ``CHANNEL_IDLE``     Takes an arm or a store read (section 4.2). A refused store read raises
                        ``answer`` at once.
   ``CHANNEL_CHECK``    One cycle after an arm is taken. Takes back an arm that met the end of the
                        capture (section 5.3), moves an accepted arm's state to armed and raises
                        ``answer``.
   ``CHANNEL_STORE``    Holds ``store_read_request`` until ``store_read_ack`` rises and then
                        answers served. An analysis that starts first ends the read as refused.
                        A request that falls first ends the read at ``store_read_ack`` without
                        an answer, and the channel returns to idle.
   ``CHANNEL_RELEASE``  Holds ``answer`` until the synchronized request is low and
                        ``core_alive`` is high. Reset state.
   ===================  ===========================================================================

4.2 Outcomes
------------

The core decides with its own state register (section 5),
``analysis_active`` and ``capture_pending``. It counts as busy in state
analyzing, while ``analysis_active`` is high, and while ``capture_pending``
shows a stopped capture whose analysis has not begun, which covers the cycle
between the stop and ``analysis_active``. An arm taken on the edge at which
the capture stops is caught by the check of section 5.3.

.. table:: Outcomes on the core side

   ==========  ======================================  ==============================================
   Request     Condition                               Action
   ==========  ======================================  ==============================================
   arm         busy                                    refused, nothing copied
   arm         state done and ``done_seen`` low        waits until the results are copied
   arm         otherwise                               accepted: held words copied into ``cfg_*``,
                                                       ``arm_count`` incremented, state armed on
                                                       the next edge
   store read  busy                                    refused
   store read  ``store_read_ack`` still high           waits for the previous read to finish
   store read  otherwise                               ``store_read_request`` with the word address
   ==========  ======================================  ==============================================

An accepted arm completes with OKAY and clears RESULT_VALID. A refused arm or
store read completes with ``apb_pslverr`` and read data zero. An arm or store
read that the ``pclk`` side ends because the core is in reset completes with
``apb_pslverr``, and an arm also sets IRQ_STATUS.ABORT.

5. Core State
=============

5.1 States
----------

``apb_regs_core`` keeps the state that STATUS.STATE reports. Its codes form a
Gray code over the transitions below, so each state bit has its own
``sync_2ff`` and one synchronized sample is always either the old or the new
state. The ``pclk`` side decodes the unused codes as idle. They can be
sampled only while ``rst_n`` clears the register.

.. table:: Core states

   ==========  ====  =====  ===================================================================
   State       Code  STATE  Left when
   ==========  ====  =====  ===================================================================
   idle        000   0      an arm is accepted
   armed       001   1      the writer reports armed and then capturing or stopped for this
                            arm, or ``analysis_active`` rises (to capturing)
   capturing   011   2      ``analysis_active`` rises (to analyzing), or an arm is accepted
   analyzing   111   3      ``analysis_active`` falls (to done)
   done        101   4      an arm is accepted
   ==========  ====  =====  ===================================================================

An accepted arm leads to armed one edge after the accept, in
``CHANNEL_CHECK``, so an arm that is taken back never shows as armed. A
capture aborted before its trigger passes through capturing, so no
transition changes two bits. A state that lasts one core cycle, such as that
capturing, can fall between two ``pclk`` samples, and STATUS then moves from
armed to analyzing.

5.2 Arm pending
---------------

``arm_waiting`` is set by an accepted arm and cleared when the capture writer
reports armed, which it does on the first sample edge that sees the new
``arm_count``. STATUS.ARM_PENDING shows it. It stays set while no samples
arrive, for example during a sample domain reset. Until it clears,
``writer_state`` still describes the previous arm, so the state machine
ignores it.

5.3 Arm at the end of a capture
-------------------------------

The writer stops a capture on a sample edge X, and it sees a new
``arm_count`` only on a later sample edge. ``capture_pending`` is high from
X, so an arm that reaches the core on edge X + 1 or later is refused before
it copies anything. An arm accepted on edge X itself was decided before the
stop and would restart the writer in the middle of the analysis of that
capture. The core detects it in ``CHANNEL_CHECK`` on edge X + 1, from a
writer that was armed or capturing for the current arm and now reports
stopped. It then restores ``arm_count``, ``cfg_pretrigger``, ``cfg_symbols``
and ``cfg_modulation`` and answers refused, and the state follows the stopped
capture. The restore is complete on edge X + 1, one edge before the first
edge of the analysis branch, which reads ``cfg_pretrigger``, and before the
next sample edge. The detection settings are not restored, because nothing
reads them until the next accepted arm.

5.4 Done
--------

``done_level`` rises when the state moves from analyzing to done and falls
when the state moves to armed. The ``pclk`` side copies the result words on
the rising edge of the synchronized level and returns the level through
``done_seen``. An arm in state done waits for the synchronized ``done_seen``,
so the copy is complete before any unit can change a result word. The return
path settles within 12 core cycles of an accept, while the next arm reaches
the core at least 15 cycles after it, so the core never acts on a stale
``done_seen``.

On the rising edge of the synchronized ``done_level`` the ``pclk`` side copies
RESULT to RECIP_EXP, sets RESULT_VALID and IRQ_STATUS.DONE, and sets
IRQ_STATUS.ABORT when ``end_code`` is 3. A set and a W1C clear of the same
IRQ_STATUS bit in one cycle leave the bit set. ``apb_irq`` is registered from
the next values of IRQ_STATUS and IRQ_ENABLE.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` returns the core state to idle, the configuration to the reset
values of the register map and ``arm_count`` to zero. The channel resets to
``CHANNEL_RELEASE`` and ``core_alive`` to zero. ``core_alive`` rises only
when the core sees both the request and ``alive_seen`` low. The first keeps
a request that is still high when the core leaves reset from being taken as
new. The second holds ``core_alive`` low, however short the core reset, until
the ``pclk`` side has seen it low. ``alive_seen`` falls one ``pclk`` edge
after the synchronized ``core_alive``, which is the edge on which the
``pclk`` side drops a request started on the sample from before the reset,
so the core never takes such a request. STATUS.CORE_IN_RESET is the
synchronized ``core_alive``, inverted.

``core_alive`` rises five core edges after ``rst_core_n`` rises, or two to
three core edges after ``alive_seen`` falls when that is later. ``alive_seen``
falls three to four ``pclk`` edges after ``rst_core_n`` falls, so a core reset
of 160 ns or more is not lengthened. The ``pclk`` side sees ``core_alive``
up to three ``pclk`` edges after it rises. An arm or store read
that reaches ``ACCESS_CHANNEL`` before then ends with ``apb_pslverr``, and an
arm sets ABORT. When the core answers and ``core_alive`` falls in the same
``pclk`` cycle, the core reset wins.

6.2 APB reset
-------------

``presetn`` resets the registers, IRQ_STATUS, RESULT_VALID and the result
copies, and drops ``request``. The core continues. A request that the core
took before it fell is completed by the core, so an arm cut by ``presetn``
may still take effect. A store read that the core is still serving when the
request falls ends without an answer, so the answer cannot be taken for the
next request. The core keeps ``store_read_request`` up until the store
answers, so the gated store branch never stops with the read part way, and a
later read always gets its own word.

The synchronizers of ``answer`` and ``done_level`` reset to one. The first
keeps the ``pclk`` side from starting a request before it has seen the answer
low. The second makes a done level that is still high after ``presetn`` count
as already reported. A done that rises after the first ``pclk`` edge that
follows the internal reset release is copied. A done that rises while
``presetn`` holds the register file in reset is not reported, and STATE then
shows done with RESULT_VALID low.

STATUS reflects the core again once the synchronizers hold new samples. A
STATUS read whose setup phase begins at least four ``pclk`` cycles after
``presetn`` rises shows the core state.

6.3 Sample domain reset
-----------------------

The register file only reports it. STATUS.SAMPLE_IN_RESET is
``sample_reset_active`` registered on the free branch in
``sample_reset_flag``, which ``rst_n`` clears, and then passed through a
``sync_2ff``. The bit therefore reads 0 during a core reset, and after one it
follows ``sample_reset_active``, which stays high until the sample FIFO's
write side has left the core reset too. The aborted capture reaches done with
END_CODE 3 through the normal path and sets DONE and ABORT.

7. Output Stream
================

7.1 FIFO and port
-----------------

A point is written into the FIFO on a free edge at which ``point_valid`` and
``analysis_enable`` are both high. The output registers ``rx_tvalid``,
``rx_tdata`` and ``rx_tlast`` load the FIFO head when the FIFO holds a point
and the output is empty or transfers on this edge. ``rx_tready`` enters only
that load term, the read pointer and the output registers. The FIFO holds 16
points and the output register one more. ``rst_n`` clears both pointers and
``rx_tvalid``, and nothing else empties the FIFO.

7.2 Stall
---------

The stall register is set on an edge at which ``analysis_active`` and
``replay_pass`` are high and the FIFO, counting the push of that edge, has
four or fewer free entries. The pop of the same edge is not counted, which
keeps ``rx_tready`` out of the stall logic and at worst sets the stall one
cycle early.

``gate_control`` registers ``analysis_enable`` from the stall on the next
edge, and that enable passes the edge after it. One more point can therefore
be pushed once the stall is set. The FIFO never holds more than 13 points,
so a threshold of four free entries leaves three in reserve. ``replay_pass``
stays high from the start of pass 2 to the end of the analysis, so the
points of the pipeline tail are covered. Pass 1 never stalls, because it
sends no points, and points left from an earlier analysis cannot hold it.

8. Verification
===============

Two unit testbenches run in Verilator and in the simulator and print BENCH
PASS or BENCH FAIL.

``tb/unit/apb_regs_tb.sv`` runs ``pclk`` with a period of 40.014 ns against a
12.5 ns ``clk_core``, so the crossings see every phase. It models the capture
writer, the analysis, ``gate_control`` and the estimator's store port. It
checks every register's reset value, field mask and access type, unmapped
addresses, W1C and the interrupt output. It checks the arm outcomes from
every state, the clamps, the configuration copy, ARM_PENDING, store reads
served and refused, a store read overtaken by the analysis, the arm on the
stopping edge, arms swept across the done edge, and a done meeting its W1C
in one cycle. Each domain's reset is applied alone in the middle of a
capture, an analysis, an arm and a store read, including core reset pulses
of 2 ns, and an access follows in the first cycle after each reset ends. A
monitor checks every synchronized STATE sample and transition.

``tb/unit/stream_out_tb.sv`` models the analysis gate and a point source on
the gated edges. It checks every point and ``rx_tlast`` in order, the
valid/ready rules, the FIFO occupancy, the stall in pass 2 only, a sink that
holds ready low for 1,000 cycles, a sink that waits for valid, points left
from an earlier analysis, and a core reset in mid-traffic.

Each bench was seen to fail on deliberate faults of the RTL. They were a
missing clamp, a W1C that wins over a set, no ABORT on a lost arm, a channel
that resets to idle, a ``core_alive`` that ignores the request, no wait for
``done_seen``, no arm taken back, a non-Gray done code, a done synchronizer
that resets to zero, an answer to a withdrawn store read and a start only in
the setup phase. For ``stream_out`` they were no stall margin, a push
without the gate, a late stall, a stall in pass 1, an output that ignores
ready, a wrong last bit and ``rx_tvalid`` set in reset.
