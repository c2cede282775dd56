# ----------------------------------------------------------------------------
# finish.tcl : fill, final checks and the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_scenes 9_eco
check_constraints

# port budgets from the tree's mean arrival, as the clock-tree stage set them
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $kit(fillers)
global_connect
check_supplies

tee -variable placement_log {check_placement -verbose}
if {[regexp {(?i)violation|error|overlap|unplaced} $placement_log]} {
    fail "placement is not legal\n$placement_log"
}

# ----------------------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------------------
# The counts go into the log; sign-off judges both afresh.
set markers [router_markers $layout_dir/reports/10_final_drc.rpt]
set antennas [check_antennas -report_file $layout_dir/reports/10_final_antenna.rpt]
puts [format "%-28s %12d" "router markers" $markers]
puts [format "%-28s %12s" "antenna violations" $antennas]

save_stage 10_final
