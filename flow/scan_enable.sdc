# ----------------------------------------------------------------------------
# scan_enable.sdc : scan enable left free in the flow's shift mode
# ----------------------------------------------------------------------------
# Sign-off holds scan_en at 1 in shift and at 0 in operation. Under case
# analysis in every mode the timer computes no slew on its buffer tree, and
# repair sized that tree down to 2.4 ns of slew (run R7). In the flow's shift
# mode it therefore switches, with the budget of the other scan inputs.
unset_case_analysis [get_ports scan_en]

set scan_enable_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_enable_arrival -max 20.0 [get_ports scan_en]
set_input_delay {*}$scan_enable_arrival -min 0.0  [get_ports scan_en]

# The tester changes scan_en only between shift and capture, with the clock
# stopped for at least one period, so its paths keep no hold check.
set_false_path -hold -from [get_ports scan_en]
