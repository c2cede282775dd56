# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the rxm block, by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set kit_root                $::env(PDK_ROOT)/sky130A/libs.ref
# The platform's LEFs, which sign-off reads: the kit's cell LEF gives the
# diode a gate area, which hides antenna violations from the router.
set kit(tech_lef)           $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set kit(cell_lef)           $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
# the macros' LEFs with a gate area on each input, made by the build
set kit(macro_lefs)         $::env(RXM_MACRO_LEFS)
set kit(slow_lib)           $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set kit(fast_lib)           $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set kit(platform)           $::env(FLOW_HOME)/platforms/sky130hd
set kit(site)               unithd
set kit(tap)                sky130_fd_sc_hd__tapvpwrvgnd_1
set kit(tie)                sky130_fd_sc_hd__conb_1
set kit(padded)             {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set kit(diode)              sky130_fd_sc_hd__diode_2
set kit(port_buffer)        sky130_fd_sc_hd__buf_2
set kit(fillers)            {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set kit(dont_use)           {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__macro_sparecell}
set kit(threads)            8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set floorplan(utilization)  0.46
set floorplan(aspect)       1.6
set floorplan(die_margin)   10.0
# outline frozen with the RTL: 3284.86 x 2053.60 um of core
set floorplan(core_sites)   7141
set floorplan(core_rows)    755
set floorplan(bank_master)  sky130_sram_2kbyte_1rw1r_32x512_8
set floorplan(store_master) sky130_sram_1kbyte_1rw1r_32x256_8
set floorplan(bank_pattern) {g_bank\\?\[([0-9]+)\\?\]}
set floorplan(bank_module)  u_capture_bank
set floorplan(bank_depth)   90.0
set floorplan(outer_gap)    25.0
set floorplan(inner_gap)    60.0
set floorplan(channel_min)  160.0
set floorplan(strip_range)  {16.0 28.0}
set floorplan(store_clear)  30.0
set floorplan(edge_grid)    6.9
set floorplan(edge_offset)  0.8
set floorplan(north_orient) {MY R0 MY R0}
set floorplan(south_orient) {R180 MX R180 MX}
set floorplan(north_banks)  {0 1 2 3}
set floorplan(south_banks)  {4 5 6 7}
set floorplan(halo)         2.0
set floorplan(tap_distance) 14.0
set floorplan(pin_clear)    30.0
set floorplan(hor_pin)      met3
set floorplan(ver_pin)      met2
set floorplan(signal)       met1-met4
set floorplan(gate_master)  sky130_fd_sc_hd__sdlclkp_4
set floorplan(gate_module)  u_gate_control.
set floorplan(gate_region)  {160.0 60.0}
set floorplan(driver)       sky130_fd_sc_hd__clkinv_8
set floorplan(predriver)    sky130_fd_sc_hd__buf_8

# pins by edge, in order along the edge
set pins(west)              {clk_smp rst_smp_n smp_valid smp_i[*] smp_q[*]}
set pins(east)              {rx_tready rx_tvalid rx_tlast rx_tdata[*] rx_detect}
set pins(north)             {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
                             apb_prdata[*] apb_pready apb_pslverr apb_irq}
set pins(south)             {scan_in[*] scan_en scan_mode rst_core_n clk_core scan_out[*]}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set power(net)              VPWR
set power(ground)           VGND
set power(rail_width)       0.48
set power(met4_width)       1.6
set power(met4_pitch)       54.28
set power(met4_offset)      13.57
set power(met5_width)       3.2
set power(met5_pitch)       40.8
set power(met5_offset)      10.2

# ----------------------------------------------------------------------------
# Routing capacity held back, read by the placer and the router
# ----------------------------------------------------------------------------
# met1 gives half of its tracks to pin access inside the rows and to the
# rails' vias, met2 takes the via stacks over the pins, and met3 and met4 keep
# a fifth for the detailed router's detours.
set route(met1)             0.5
set route(met2)             0.3
set route(met3)             0.2
set route(met4)             0.2
set route(setup_margin)     0.05
set route(hold_margin)      0.1
set route(antenna_margin)   30
set route(routed_antenna_margin) 40
set route(routed_rounds)    3
set route(routed_setup_margin) 0.0
set route(routed_hold_margin)  0.05
# Local spreading where the route after the tree overflows: cells within
# reach (um) of an overflowing gcell get this many sites each side, both
# times the round.
set route(spread_rounds)    3
set route(spread_reach)     14.0
set route(spread_sites)     2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The band averages about 22% cell density. At a target of 0.55 the placer
# packed the detector and FFT adders to 53% and the route overflowed (runs
# G1 to G4), so the target caps local density instead. At 0.40 and with the
# placer aiming at the whole capacity, the matched filter's window and the
# detector's adders still overflowed by one track on up to 18 gcell edges
# (run R8). A target of 0.36 and an aim of 85% of the capacity clear the
# placement's global route (runs O1 to O5).
set place(density)          0.36
set place(route_aim)        0.85
set place(tie_separation)   2.0
set place(slew_margin)      10
set place(cap_margin)       10
set place(wns_goal)         -0.625
set place(path_count)       10
set place(keep_synthesized) 1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan(twins)             {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfxbp sdfxbp dfrbp sdfrbp dfsbp sdfsbp
                             edfxtp sedfxtp edfxbp sedfxbp}
set scan(core_chains)       6
set scan(first_stage)       {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)}
set scan(columns)           8
set scan(clocks)            {clk_core clk_smp pclk}
set scan(chain_clock)       {clk_core clk_core clk_core clk_core clk_core clk_core clk_smp pclk}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set cts(trunk_cell)         sky130_fd_sc_hd__clkinv_8
set cts(trunk_stage)        420.0
set cts(short_cell)         sky130_fd_sc_hd__clkinv_4
set cts(short_reach)        200.0
# A tap serves at most 128 sinks. The area bound only keeps sparse branches
# (free, store, banks) from cutting into taps of a few sinks each, whose
# trunk cells cost more than their wire (runs T7c and T7: 537 trunk cells
# at 90,000, 409 at 400,000).
set cts(tap_sinks)          128
set cts(tap_area)           400000.0
set cts(tap_span)           600.0
# Leaf cells of the trunk's own, in place of the builder's leaves. Run E1
# (clkbuf_4 on clusters of 16) met the clock power but left 4,931 register
# clock pins over 150 ps at the typical corner, and the builder's leaves
# (run R10) cost 3.2 mW over release 1.0. A clkinv_4 costs a clkbuf_4's
# energy a cycle and drives 0.06 pF in 122 ps against 187 ps (typical
# Liberty), and a clkinv_2 serves clusters of up to four sinks. A tap with
# more than ten leaf cells, or spread wider than 900 um, gets two drivers.
set cts(leaf_cell)          sky130_fd_sc_hd__clkinv_4
set cts(leaf_sinks)         16
set cts(leaf_span)          120.0
set cts(leaf_small_cell)    sky130_fd_sc_hd__clkinv_2
set cts(leaf_small_sinks)   4
set cts(tap_leaves)         10
set cts(tap_split_span)     900.0
set cts(free_driver)        sky130_fd_sc_hd__clkbuf_4
set cts(wire_layer)         met4
set cts(root_buffer)        sky130_fd_sc_hd__clkbuf_8
set cts(buffers)            {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set cts(cluster_size)       24
set cts(cluster_diameter)   120.0
set cts(max_skew)           0.2
set cts(max_slew)           0.18
set cts(delay_buffer)       sky130_fd_sc_hd__clkbuf_4
set cts(balance_step)       0.3
set cts(branch_tolerance)   0.12
set cts(balance_limit)      30
set cts(setup_margin)       0.1
# Repair trees stay where their root would keep less setup slack than the
# post-tree repair's margin without them (runs/repair_classes.rst).
set cts(prune_margin)       0.1
set cts(prune_rounds)       8
set cts(hold_margin)        0.1
set cts(hold_buffer_percent) 8
