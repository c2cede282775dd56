.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing rxm on the measurement ASIC
.. ----------------------------------------------------------------------------

==============================
Lanai-RXM Integration Notes
==============================

1. Block
========

The receiver is one hard macro, ``rxm``, placed four times on the measurement
ASIC, once for each test port. Each copy has its own sample input, output
stream, APB port and clocks, and shares nothing with the other copies. The
chip team receives one LEF abstract, one timing model for each corner, the
GDS, the routed netlist, the constraints and the cell-list script. The views
come from the routed block (``make views``, section 6). The figures below are
those of the routed block of run R6.

2. Outline and Pins
===================

The block is a rectangle of 3,305.10 x 2,075.36 um (6,859,272 um2, aspect
1.6), fixed at RTL freeze. Its pins lie on met2 and met3 on the four edges,
grouped by interface, as listed below.

.. table:: Pin edges

   =====  ======================================================  ==============
   Edge   Ports                                                   Clock
   =====  ======================================================  ==============
   west   ``smp_i``, ``smp_q``, ``smp_valid``, ``clk_smp``,       clk_smp
          ``rst_smp_n``
   east   ``rx_tdata``, ``rx_tvalid``, ``rx_tlast``,              clk_core
          ``rx_tready``, ``rx_detect``
   north  ``apb_*``, ``pclk``, ``presetn``                        pclk
   south  ``clk_core``, ``rst_core_n``, ``scan_en``,              clk_core,
          ``scan_mode``, ``scan_in``, ``scan_out``                scan_clk
   =====  ======================================================  ==============

The sample source should sit west of the block and the demapper east of it.
Signals inside the block use met1 to met4 and its supplies met5. The LEF
abstract blocks every layer from met1 to met5 over the whole block, so chip
routing goes around it and joins it only at its pins and its met5 straps. The
abstract states no antenna values, so the chip's nets into the block's pins
should be checked with an antenna area behind each pin, as was done for the
SRAMs inside the block.

3. Power
========

The block's supply pins are its met5 straps (VPWR and VGND), which cross the
whole block from west to east. The chip grid must feed them at their west and
east ends, which the block's IR-drop analysis uses as its sources. The limit
of 3% static drop in the requirements applies to the sum of the chip's and the
block's drop, so the chip team and the block share it, and the block's share
is stated with its sign-off run. The macro powers used are 6 mW for each
capture bank and 3 mW for the store.

4. Clocks and Timing
====================

The three clocks are asynchronous to each other in operation. Port budgets
count from the mean clock arrival at the block's registers, so the chip's
clock tree must be balanced to the block's insertion delay of each clock,
which the timing model gives. The budgets are those of the specification:
22 ns input delay on the sample port, 6.0 ns output delay on the stream and
detect outputs with 5.6 ns input delay on ``rx_tready``, and 16 ns on the APB
port. The constraints assume a ``sky130_fd_sc_hd__buf_4`` driver on every data
input, a ``sky130_fd_sc_hd__clkbuf_8`` on every clock input and a 10 fF load on
every output.

5. Resets and Test
==================

Each domain has its own active-low reset, asserted asynchronously and
released through the block's own synchronizer. What a reset of one domain
alone does at the ports is stated in the Lanai-RXM Interface Specification,
section 5. ``scan_mode`` must be held low in operation.

In shift mode one tester clock drives ``clk_core``, ``clk_smp`` and ``pclk``
with ``scan_mode`` and ``scan_en`` high. The block has eight chains: chains 0
to 5 hold the clk_core flops (about 2,160 each), chain 6 the clk_smp flops
(210) and chain 7 the pclk flops (415). No chain crosses a clock domain, so the
chains need no lockup latch. Each chain runs from ``scan_in[k]`` to
``scan_out[k]``, with 20 ns of the 50 ns scan period allowed on each side.

6. Hand-off Views
=================

The views are written from the final layout stage by ``make views`` into
``build/handoff`` and checked by ``make views-check``. Each timing model is
written in a session with only its own corner's Liberty loaded, because with
several corners loaded the fast model takes the slow clock-to-output and
hides hold misses at the top. The models' constraints have no driving cell,
so no arc includes one. The files are listed below.

.. table:: Hand-off views

   ===================================  ======================================================  ========
   File                                 View                                                    Corner
   ===================================  ======================================================  ========
   ``rxm.gds``                          layout with the kit's cells and SRAMs merged, pins      none
                                        also on datatype 20
   ``rxm.lef``                          abstract, every layer from met1 to met5 blocked         none
   ``rxm.v``                            routed netlist without fill cells                       none
   ``rxm.sdc``                          functional constraints as applied to the routed block   none
   ``rxm_ss_100C_1v60.lib``, ``.spef``  timing model and parasitics, maximum RC                 slow
   ``rxm_tt_025C_1v80.lib``, ``.spef``  timing model and parasitics, nominal RC                 typical
   ``rxm_ff_n40C_1v95.lib``, ``.spef``  timing model and parasitics, minimum RC                 fast
   ``approved_cells.txt``               approved cell list, from ``scripts/cell_list.py``       none
   ===================================  ======================================================  ========

The SRAM views are typical only, so every figure of the models that depends
on the macros is an estimate. The timing model leaves out exceptions that
name inner pins (``-through`` and ``-to``), so it may be tighter than the
block. The hand-off SDC names inner register pins as clock references for
the port budgets and serves the block netlist, not the chip. Only the
functional mode is written. The shift mode's constraints are
``constraints/rxm_shift.sdc``.
