# ----------------------------------------------------------------------------
# routed_repair.tcl : router's repair on extracted routes
# ----------------------------------------------------------------------------
# Sourced by the routing stage after the detailed route. laypnr extracts the
# routes, repairs setup, hold, slew and load, and routes again, keeping a
# round only where it gains.

repair_routed_timing \
    -rounds       $route(routed_rounds) \
    -setup_margin $route(routed_setup_margin) \
    -hold_margin  $route(routed_hold_margin) \
    -extract_args [list -ext_model_file $::env(RXM_RCX_RULES)] \
    -hold_args    [list -max_buffer_percent $cts(hold_buffer_percent)] \
    -design_args  [list -slew_margin $place(slew_margin) -cap_margin $place(cap_margin) -case_ports]
