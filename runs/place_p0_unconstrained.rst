.. ----------------------------------------------------------------------------
.. place_p0_unconstrained.rst : run P0, stopped on an unconstrained endpoint
.. ----------------------------------------------------------------------------

======================================================
Run P0: Floorplan Stopped on an Unconstrained Endpoint
======================================================

1. What Was Seen
================

The first layout of the full netlist stopped in the floorplan stage, as the
flow requires, because the constraint check found an unconstrained endpoint.

.. code-block:: text

   u_sample_fifo.u_sample_reset_sync.stage1$_DFF_PP0_/D

2. Diagnosis
============

The core side of the sample FIFO synchronized the ``rst_smp_n`` port itself,
so that it could see the sample domain's reset and stop its reads before it
cleared its pointers. The port is asynchronous and has only a maximum-delay
bound and no input delay, so no timed path reached the synchronizer, and the
timer had no check at its first stage.

3. Fix
======

The core now synchronizes the write side's reset register, the output of the
``reset_sync`` of the clk_smp domain, which asserts with either port reset and
releases on clk_smp. The crossing then starts at a clk_smp register and is
bounded like every other crossing. The core still sees the sample reset's
assertion through its own synchronizer before it clears the read pointer, as
the specification's reset rules require. The bench's ``reset_smp`` run passed
before and after the change. The layout run P1 followed.
