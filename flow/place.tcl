# ----------------------------------------------------------------------------
# place.tcl : timing-driven global placement and electrical repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_power
check_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The placer estimates congestion with the capacity that the router will
# hold back, and spreads the dense arithmetic blocks where the estimate
# overflows (run G1 overflowed by 60 tracks in the STF detector and the FFT).
# It swells cells until the demand is at the routing aim of the capacity,
# short of all of it, because the clock trees and repairs add cells there
# later (run R8: 15 gcell edges over, in the matched filter's window).
foreach name {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $name $route($name)
}
# The netlist's own inverters and logic stay as synthesis made them. Without
# this the placer took out 580 synthesized cells, most of them inverters and
# buffers, and built the polarity again from repair inverters: taking the
# repair trees out after the tree then had to keep 1,277 inverters for loads
# of odd inversion (run U7), and 4 with it (run U8). The setting is stored in
# the database and holds for every later repair (runs/repair_classes.rst).
source $::env(RXM_LAYOUT_TRIALS)
layout_keep_synthesized $place(keep_synthesized)
global_placement -timing_driven -routability_driven -density $place(density) \
    -routability_target_rc_metric $place(route_aim)

# each constant load gets its own tie cell beside it
repair_tie_fanout -separation $place(tie_separation) $kit(tie)/LO
repair_tie_fanout -separation $place(tie_separation) $kit(tie)/HI
global_connect

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
global_connect

check_supplies

set stage 3_global
source [file join [file dirname [info script]] report.tcl]
save_stage 3_global
