# ----------------------------------------------------------------------------
# rxm_func.sdc : functional mode constraints of the rxm block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_smp  -period 50.0 [get_ports clk_smp]
create_clock -name pclk     -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05  [get_clocks clk_core]
set_clock_uncertainty -setup 1.5   [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05  [get_clocks clk_smp]
set_clock_uncertainty -setup 1.2   [get_clocks pclk]
set_clock_uncertainty -hold  0.05  [get_clocks pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Operation: the reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports scan_mode]
# Operation: scan flops take D, and each clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10%.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------
# The SRAM address and mask pins carry a 40 ps limit in the macro Liberty,
# which no cell of the kit meets at the slow corner. The layout reads the
# macros without that limit, each such pin is driven by its own clkinv_8
# placed against it, and the pins are held to the limit of the whole design.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set clock_ports [get_ports {clk_core clk_smp pclk}]
set data_inputs [get_ports {smp_i[*] smp_q[*] smp_valid rx_tready apb_psel apb_penable apb_pwrite
                            apb_paddr[*] apb_pwdata[*] scan_in[*] scan_en scan_mode
                            rst_core_n rst_smp_n presetn}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $data_inputs
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set core_arrival   [at_mean_arrival clk_core]
set sample_arrival [at_mean_arrival clk_smp]
set apb_arrival    [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# West edge: sample input on clk_smp
# ----------------------------------------------------------------------------
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]

set_input_delay {*}$sample_arrival -max 22.0 $sample_inputs
set_input_delay {*}$sample_arrival -min 0.0  $sample_inputs

# ----------------------------------------------------------------------------
# East edge: output stream and detect strobe on clk_core
# ----------------------------------------------------------------------------
set stream_outputs [get_ports {rx_tdata[*] rx_tvalid rx_tlast rx_detect}]

set_input_delay  {*}$core_arrival -max 5.6 [get_ports rx_tready]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports rx_tready]
set_output_delay {*}$core_arrival -max 6.0 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# ----------------------------------------------------------------------------
# North edge: APB on pclk
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$apb_arrival -max 16.0 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0.0  $apb_inputs
set_output_delay {*}$apb_arrival -max 16.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# South edge: scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 5 hold clk_core flops, chain 6 clk_smp flops and chain 7 pclk
# flops. The test controller parks the scan ports in operation. Each budget
# is 40% of its chain's period.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_arrival   -max 5.0  $scan_core_inputs
set_input_delay  {*}$core_arrival   -min 0.0  $scan_core_inputs
set_input_delay  {*}$sample_arrival -max 20.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$sample_arrival -min 0.0  [get_ports {scan_in[6]}]
set_input_delay  {*}$apb_arrival    -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_arrival    -min 0.0  [get_ports {scan_in[7]}]

set_output_delay {*}$core_arrival   -max 5.0  $scan_core_outputs
set_output_delay {*}$core_arrival   -min 0.0  $scan_core_outputs
set_output_delay {*}$sample_arrival -max 20.0 [get_ports {scan_out[6]}]
set_output_delay {*}$sample_arrival -min 0.0  [get_ports {scan_out[6]}]
set_output_delay {*}$apb_arrival    -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_arrival    -min 0.0  [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set reset_ports [get_ports {rst_core_n rst_smp_n presetn}]

# Reset assertion is asynchronous and each release passes a reset_sync in
# its domain, so the ports keep a bound of one core period without a hold check.
set_max_delay 12.5 -ignore_clock_latency -from $reset_ports
# Reset assertion is asynchronous: no hold check from the reset ports.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Detector stage 1
# ----------------------------------------------------------------------------
# Stage 1's inputs change on a sample edge, and the detector branch clocks it
# first on the second core edge after that one. Sample edges are at least four
# core cycles apart, so the inputs hold through both edges, and the testbench
# asserts that no sample edge falls between them.
set stage_one_sources [get_cells {u_sample_fifo.sample_i* u_sample_fifo.sample_q*
                                  u_stf_detector.history_* u_stf_detector.old_*}]
set stage_one_loads   [get_cells {u_stf_detector.corr_re_delta* u_stf_detector.corr_im_delta*
                                  u_stf_detector.power_delta*}]

set_multicycle_path 2 -setup -from $stage_one_sources -to $stage_one_loads
set_multicycle_path 1 -hold  -from $stage_one_sources -to $stage_one_loads

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
source constraints/rxm_crossings.sdc
