# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing on met1 to met4
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_scenes 7_cts
check_constraints

# port budgets from the tree's mean arrival, as the clock-tree stage set them
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route and repair on its parasitics
# ----------------------------------------------------------------------------
foreach name {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $name $route($name)
}
pad_cells

# The route is not timing-driven. With the router's default, which holds the
# most critical tenth of the nets to their shortest routes, one to six gcell
# edges stayed one track over the held-back capacity in every run after the
# clock trees and their repairs had added their cells, since the nets through
# them could not detour (runs O6 and O7). Overflow is accepted only so that
# the report is written. The stage stops on any overflow that is left,
# because the detailed router would take the held-back capacity for it.
proc route_global {} {
    global layout_dir route_log
    tee -variable route_log [list global_route -guide_file $layout_dir/8_route.guide -allow_congestion -verbose \
        -critical_nets_percentage 0 -congestion_report_file $layout_dir/reports/8_route_congestion.rpt]
    set table [string range $route_log [string first "Final congestion report" $route_log] end]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $table -> overflow]} {
        fail "no total in the router's congestion table"
    }
    return $overflow
}

# cells of the core rows that touch the report's overflowing gcells
proc overflow_cells {report reach} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
    if {![llength $boxes]} {
        fail "no overflowing gcell in $report"
    }
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        foreach {all x1 y1 x2 y2} $boxes {
            if {[$box xMax] >= ($x1 - $reach) * $units && [$box xMin] <= ($x2 + $reach) * $units
                && [$box yMax] >= ($y1 - $reach) * $units && [$box yMin] <= ($y2 + $reach) * $units} {
                lappend cells [$inst getName]
                break
            }
        }
    }
    return $cells
}

# The overflow is local: one or two gcell edges a track over, with raw
# tracks free (GRT-9010), at the detector's adder arrays, where the clock
# tree and its repairs add buffers after the placement's route was judged.
# Padding the cells around those edges by a site or two and legalizing
# spreads them into the free rows nearby and makes room for the track. Each
# round pads further and wider, since the same padding again moves nothing.
set overflow [route_global]
for {set round 1} {$overflow > 0 && $round <= $route(spread_rounds)} {incr round} {
    set names [overflow_cells $layout_dir/reports/8_route_congestion.rpt [expr {$route(spread_reach) * $round}]]
    set sites [expr {$route(spread_sites) * $round}]
    set_placement_padding -instances [get_cells $names] -left $sites -right $sites
    detailed_placement
    set_placement_padding -instances [get_cells $names] -left 0 -right 0
    pad_cells
    puts [format "spread round %d: %d overflowing edges, %d cells padded" $round $overflow [llength $names]]
    set overflow [route_global]
}
puts [format "%-28s %12d" "global route overflow" $overflow]
if {$overflow > 0} {
    fail "global route overflows on $overflow gcell edges, see $layout_dir/reports/8_route_congestion.rpt"
}

# Slew and load are repaired on the extracted routes by the ECO stage. On
# the global routes' estimate, with the placement's 10% margin, they took
# 366 buffers that the extracted routes did not need (run L2).
estimate_parasitics -global_routing
source $::env(RXM_ROUTE_REPAIR)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)

# the repairs' new and moved cells get legal places and their own routes
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go in on the global routes, so that the detailed router sees them.
repair_antennas $kit(diode) -ratio_margin $route(antenna_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc           $layout_dir/reports/8_route_drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer    met4 \
    -verbose              1

# ----------------------------------------------------------------------------
# Antennas on the detailed routes
# ----------------------------------------------------------------------------
# The sign-off check reads a few long met4 nets 1 to 4% over their limit
# where the router reads them under it (runs R1 and R3), so the routed nets
# are repaired once more with a wide margin and routed again.
repair_antennas $kit(diode) -ratio_margin $route(routed_antenna_margin)
detailed_placement
global_connect
detailed_route \
    -output_drc           $layout_dir/reports/8_route_drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer    met4 \
    -verbose              1

global_connect
check_supplies
save_stage 8_route
