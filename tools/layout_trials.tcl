# ----------------------------------------------------------------------------
# layout_trials.tcl : laypnr's trials and logic setting, for the layout stages
# ----------------------------------------------------------------------------
# Sourced by flow/repeaters.tcl and flow/place.tcl through RXM_LAYOUT_TRIALS.
# laypnr takes a try back, wires and all (begin_trial, end_trial -undo), and
# keeps the netlist's inverters and logic through every later step with
# set_opt_config -keep_logic, which the design database stores.

proc layout_trial_begin {} {
    begin_trial
}

proc layout_trial_undo {} {
    end_trial -undo
}

proc layout_keep_synthesized {keep} {
    set_opt_config -keep_logic $keep
}
