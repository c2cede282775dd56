# ----------------------------------------------------------------------------
# rxm_shift.sdc : scan shift mode constraints of the rxm block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The test controller drives one tester clock into all three clock ports.
create_clock -name scan_clk -period 50.0 [get_ports {clk_core clk_smp pclk}]

set_clock_uncertainty -setup 1.5  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan mode: each port reset bypasses its reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]
# Shift: scan flops take SCD, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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

set scan_arrival [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains are stitched in the layout, and scan_in and scan_out carry data
# from then on. The test controller launches scan_in and captures scan_out
# on the scan clock, and gives each 20 ns of the 50 ns period.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$scan_arrival -max 20.0 $scan_inputs
set_input_delay  {*}$scan_arrival -min 0.0  $scan_inputs
set_output_delay {*}$scan_arrival -max 20.0 $scan_outputs
set_output_delay {*}$scan_arrival -min 0.0  $scan_outputs

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The test controller holds the functional ports during shift. They keep
# their operating budgets, now against the scan clock.
set sample_inputs  [get_ports {smp_i[*] smp_q[*] smp_valid}]
set stream_outputs [get_ports {rx_tdata[*] rx_tvalid rx_tlast rx_detect}]
set apb_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$scan_arrival -max 22.0 $sample_inputs
set_input_delay  {*}$scan_arrival -min 0.0  $sample_inputs
set_input_delay  {*}$scan_arrival -max 5.6  [get_ports rx_tready]
set_input_delay  {*}$scan_arrival -min 0.0  [get_ports rx_tready]
set_output_delay {*}$scan_arrival -max 6.0  $stream_outputs
set_output_delay {*}$scan_arrival -min 0.0  $stream_outputs
set_input_delay  {*}$scan_arrival -max 16.0 $apb_inputs
set_input_delay  {*}$scan_arrival -min 0.0  $apb_inputs
set_output_delay {*}$scan_arrival -max 16.0 $apb_outputs
set_output_delay {*}$scan_arrival -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set reset_ports [get_ports {rst_core_n rst_smp_n presetn}]

# In scan mode the port resets reach the flops directly. Assertion is still
# asynchronous, so the ports keep a bound of one core period without a hold check.
set_max_delay 12.5 -ignore_clock_latency -from $reset_ports
# Reset assertion is asynchronous: no hold check from the reset ports.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The scan flop's D checks do not depend on its scan enable, so the
# functional crossings keep their bounds by pin in shift.
source constraints/rxm_crossings.sdc
