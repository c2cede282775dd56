.. ----------------------------------------------------------------------------
.. clock_floor.rst : draft of the floorplan's clk_core insertion floor
.. ----------------------------------------------------------------------------

9.1 Insertion floor
-------------------

The insertion delay of clk_core cannot fall below that of the route from the
pin to the farthest sink. That route runs 0.46 mm north to the gate row, then
1.6 mm along the band and 1.17 mm across it. Its floor is computed stage by
stage from the NLDM tables of the slow Liberty (ss, 1.60 V, 100 C) and the
platform's capacitance and resistance per um. Delays and output slews are
interpolated bilinearly in each table, and every stage takes the output slew
of the stage before it. A cell, pin or table that is missing, or a value
outside a table's index, stops the script. Each wire is treated as a uniform
line into the pins at its far end, and its Elmore delay is added to the stage
that drives it.

The path begins at the clkbuf_8 that the constraints place at the port. As in
the timer, only what the port's load adds to its delay is counted, and the
constraints give it no input transition, so its input slew is clamped to the
table's first index (0.01 ns). A clkinv_8 pair brings the clock to the gate
row, where the second inverter drives 150 um of root net into the twelve root
gates (sdlclkp_4) and the clkbuf_8 at the head of the free branch. The gate
drives its first trunk inverter 50 um away. The trunk is eight clkinv_8 stages
of 346 um. Seven stages of 400 um would put nine inverters on the path, so the
count is rounded up to eight to keep the duty cycle. The leaves are two
clkbuf_8 levels. The first drives four second-level buffers over 100 um, and
each of these drives 24 clock pins over 100 um, the upper end of a cluster.
The clock pins are those of sdfxtp_1 (1.716 fF), which most registers become
at scan replacement. The pin of dfxtp_1 differs by 0.002 fF.

Registers capture on the rising edge, and the timing sense of each arc then
fixes the edge of every stage, so no edge had to be chosen. A falling edge at
the sinks arrives earlier (2.824 ns against 2.897 ns on met4).

The stages of the path are listed below. Wire is taken at the met4
capacitance of 0.148 fF/um. Horizontal runs go on met3 (0.215 fF/um) in this
flow, so the last two columns repeat the load and delay with every wire on
met3. Both layers have 0.157 ohm/um.

.. table:: Insertion floor of clk_core by stage, slow corner

   ============  =========  ====  =======  =======  =========  =========  =======  =========
   Stage         Cell       Edge  Wire     Load     Slew in    Delay      Load     Delay
                                  (um)     (fF)     (ns)       (ns)       met3     met3 (ns)
   ============  =========  ====  =======  =======  =========  =========  =======  =========
   Port driver   clkbuf_8   rise  10       23.1     0.000      0.059      23.8     0.061
   Pin pair 1    clkinv_8   fall  230      53.2     0.094      0.140      68.5     0.161
   Pin pair 2    clkinv_8   rise  380      111.1    0.110      0.209      136.5    0.252
   Root gate     sdlclkp_4  rise  50       29.0     0.197      0.432      32.4     0.458
   Trunk 1       clkinv_8   fall  346      70.4     0.173      0.199      93.5     0.236
   Trunk 2       clkinv_8   rise  346      72.9     0.146      0.180      96.1     0.227
   Trunk 3       clkinv_8   fall  346      70.4     0.140      0.184      93.5     0.232
   Trunk 4       clkinv_8   rise  346      72.9     0.143      0.179      96.1     0.226
   Trunk 5       clkinv_8   fall  346      70.4     0.140      0.184      93.5     0.232
   Trunk 6       clkinv_8   rise  346      72.9     0.143      0.179      96.1     0.226
   Trunk 7       clkinv_8   fall  346      70.4     0.140      0.184      93.5     0.232
   Trunk 8       clkinv_8   rise  346      55.4     0.143      0.158      78.6     0.205
   Leaf 1        clkbuf_8   rise  100      31.4     0.112      0.282      38.1     0.313
   Leaf 2        clkbuf_8   rise  100      56.0     0.113      0.328      62.7     0.348
   ============  =========  ====  =======  =======  =========  =========  =======  =========

The table was printed by the command below, from a checkout with the PDK and
the flow's platform files installed.

.. code-block:: sh

   python3 scripts/clock_floor.py \
       $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
       $FLOW_HOME/platforms/sky130hd/setRC.tcl

The sums by part are compared below with the floor of the Lanai-RXM Receiver
Block Architecture, section 12.

.. table:: Insertion floor of clk_core by part, slow corner

   ==============================  ==========  ==========  ==========
   Part                            Plan (ns)   met4 (ns)   met3 (ns)
   ==============================  ==========  ==========  ==========
   Port driver                     not given   0.059       0.061
   Pin to gate row                 0.40        0.349       0.413
   Root gate                       0.44        0.432       0.458
   Trunk                           1.40        1.447       1.817
   Leaves                          0.72        0.610       0.661
   Floor                           2.96        2.897       3.409
   Floor with the 5% late derate   3.11        3.042       3.580
   ==============================  ==========  ==========  ==========

On met4 the floor is 0.06 ns below the plan's (0.07 ns with the derate), but
the parts differ more than the sum. The trunk is 0.05 ns longer, because the
even count adds an eighth stage. Each stage is shorter than the plan's 400 um,
drives 70 to 73 fF rather than 80 fF and sees a 0.14 ns slew rather than
0.16 ns, so it takes 0.16 to 0.20 ns. The leaves are 0.11 ns shorter, because
the first level drives only 31 fF and takes 0.28 ns, and the second takes
0.33 ns, against 0.36 ns a level in the plan. The pin pair is 0.05 ns shorter,
the port driver adds 0.06 ns that the plan leaves out, and the root gate
agrees within 0.01 ns.

With every wire on met3 the floor is 3.41 ns, or 3.58 ns with the derate, and
the largest slew (0.239 ns on the root net) exceeds the tree builder's aim of
0.2 ns. The routed tree will lie between the two columns. The 4.0 ns target
leaves 0.96 ns over the met4 floor and 0.42 ns over the met3 floor for the
balancing delay, the loads of taps along the trunk and coupling, none of
which the floor includes.

The same path with a trunk of seven clkbuf_8 stages of 396 um (the pin pair
then keeps the count even) was computed with ``--trunk-cell clkbuf_8``. Each
stage takes 0.38 ns into 63 fF at a 0.19 ns slew, as the Lanai-RXM
Architecture Review (item K1) found. That floor is 4.02 ns on met4 and
4.70 ns on met3, or 4.22 ns and 4.94 ns with the derate. The review's figure
of about 4.8 ns derated lies between them, and both miss the 4.0 ns target,
so only the inverter trunk can reach it.

The table lookups were checked once against the static timer on a netlist of
the same path with the same lumped loads and the constraints' driving cell.
The timer gave 2.872 ns at the sink, and the script gave 2.870 ns with the
wire resistance set to zero. That netlist is not kept.
