.. ----------------------------------------------------------------------------
.. place_p1.rst : run P1, first placement of the full block
.. ----------------------------------------------------------------------------

=========================================
Run P1: First Placement of the Full Block
=========================================

1. Run
======

Commit bddc530, synthesized at 16 taps a cycle (51,898 cells). The layout ran
floorplan, power grid, global placement, scan stitching and detailed
placement on eight threads in about two minutes, with at most 0.7 GB of
memory. Timing is at the slow corner with 5% OCV, the specification's
uncertainty, scan flops and clock gates in place, and ideal clocks.

2. Results
==========

The figures of each stage are listed below.

.. table:: Stage figures

   =========  ========  ========  ==============  ===============
   Stage      WNS (ns)  TNS (ns)  Cells and taps  Utilization (%)
   =========  ========  ========  ==============  ===============
   3_global   +0.189    0.000     118,002         49.10
   5_detail   +0.457    0.000     118,609         49.14
   =========  ========  ========  ==============  ===============

The placed design holds 62,091 standard cells besides 56,509 tap cells and
the nine macros, of which 6,086 are buffers from repair. Starting utilization
is 45.98% and the outline 3,304.6 x 2,075.4 um. The eight chains hold 2,158
core flops each (2,154 in chain 5), 210 clk_smp flops and 415 pclk flops. The
layout check script passed every item.

The worst paths are the STF detector's correlation update and the matched
filter's partial sums, both arithmetic inside one stage.

.. code-block:: text

   Startpoint: u_stf_detector.history_i[15][7]   (clk_core)
   Endpoint:   u_stf_detector.corr_re_delta[25]  (clk_core)
       ... five full adders in series (fa_2, about 1.0 ns each)
       10.974   data arrival time
       11.432   data required time
        0.457   slack (MET)

   Startpoint: u_ltf_timing.group[0]
   Endpoint:   u_ltf_timing.partial_real[16]
        0.511   slack (MET)

3. What Was Not Checked
=======================

No global route was run in this flow, so routing overflow is not measured
here. Clock tree, hold and the electrical limits come with the later stages.
The macros' timing is from their typical view and is an estimate.
