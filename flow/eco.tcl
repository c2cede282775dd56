# ----------------------------------------------------------------------------
# eco.tcl : last repairs on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_scenes 8_route
check_constraints

# port budgets from the tree's mean arrival, as the clock-tree stage set them
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
pad_cells
set block [ord::get_db_block]
set summary_file $layout_dir/reports/9_eco_summary.txt
set spef_file $layout_dir/9_eco.spef

# ----------------------------------------------------------------------------
# Survey of the routed block
# ----------------------------------------------------------------------------
# Extracted with the kit's maximum rules at every scene, as sign-off times
# the slow corner with them. Counts come from the timer's own violator lists.
proc count_violators {kind} {
    tee -variable text [list report_check_types -violators $kind -no_line_splits]
    set count 0
    foreach line [split $text \n] {
        if {[regexp {\(VIOLATED\)\s*$} $line]} {
            incr count
        }
    }
    return $count
}

proc survey {} {
    global spef_file
    extract_parasitics -ext_model_file $::env(RXM_RCX_RULES)
    write_spef $spef_file
    read_spef $spef_file
    set figures [dict create \
        setup    [worst_slack -max] \
        hold     [worst_slack -min] \
        fanout   [count_violators -max_fanout]]

    # The timer holds the nets of the scan ports as constants under case
    # analysis and reports no slew or load on them, but sign-off checks them
    # as switching nets (scan_mode reached 0.83 ns in run A3). They are
    # counted with the case analysis lifted, and the modes read again.
    unset_case_analysis [get_ports {scan_mode scan_en}]
    dict set figures slew [count_violators -max_slew]
    dict set figures load [count_violators -max_capacitance]
    read_modes
    set_propagated_clock [all_clocks]
    return $figures
}

proc antenna_pins {} {
    global layout_dir
    set channel [open $layout_dir/reports/8_route_antenna.rpt]
    set net_name ""
    set pin_name ""
    set pins {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
            continue
        }
        if {[string match "*VIOLATED*" $line] && [lsearch -exact $pins [list $net_name $pin_name]] < 0} {
            lappend pins [list $net_name $pin_name]
        }
    }
    close $channel
    return $pins
}

set before [survey]
set antenna_list [antenna_pins]
set timing_misses [expr {[dict get $before setup] < $route(routed_setup_margin)
    || [dict get $before hold] < $route(routed_hold_margin)}]
set electrical_misses [expr {[dict get $before slew] + [dict get $before load] + [dict get $before fanout]}]

# ----------------------------------------------------------------------------
# Setup, hold, slew and load
# ----------------------------------------------------------------------------
# The router's repair on extracted routes sizes and buffers with the approved
# cells, and routes what it changed.
set actions {}
if {$timing_misses || $electrical_misses} {
    source $::env(RXM_ROUTED_REPAIR)
    lappend actions "timing and electrical repair on extracted routes"
}

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------
# Each gate pin that OpenROAD's check of the routed DEF names gets diodes
# beside it; one diode raises a met4 limit by about 170, more than the 1 to
# 4% that such nets missed by (runs R3 and R4).
set diodes_per_pin 2
if {[llength $antenna_list]} {
    global_route -start_incremental
    set diodes 0
    foreach entry $antenna_list {
        lassign $entry net_name pin_name
        set net [$block findNet $net_name]
        set separator [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            fail "antenna list names $net_name at $pin_name, which the design lacks"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
        set box [$iterm getBBox]
        for {set count 0} {$count < $diodes_per_pin} {incr count} {
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster $kit(diode)] antenna_eco_$diodes]
            place_near $diode [microns [$box xCenter]] [microns [$box yCenter]]
            [$diode findITerm DIODE] connect $net
            incr diodes
        }
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route \
        -output_drc           $layout_dir/reports/9_eco_drc.rpt \
        -bottom_routing_layer met1 \
        -top_routing_layer    met4 \
        -verbose              1
    lappend actions "$diodes antenna diodes on [llength $antenna_list] pins"
}

# ----------------------------------------------------------------------------
# Checks and summary
# ----------------------------------------------------------------------------
if {[llength $actions]} {
    set after [survey]
} else {
    set after $before
}
set markers [router_markers $layout_dir/reports/9_eco_drc.rpt]

set summary [open $summary_file w]
puts $summary [format "%-28s %12s %12s" "routed block" before after]
foreach {key label format} {
    setup  "worst setup slack ns" %.3f
    hold   "worst hold slack ns"  %.3f
    slew   "slew violations"      %d
    load   "load violations"      %d
    fanout "fanout violations"    %d
} {
    puts $summary [format "%-28s %12s %12s" $label \
        [format $format [dict get $before $key]] [format $format [dict get $after $key]]]
}
puts $summary [format "%-28s %12d" "listed antenna pins" [llength $antenna_list]]
puts $summary [format "%-28s %12d" "router markers" $markers]
if {[llength $actions]} {
    foreach action $actions {
        puts $summary "repaired: $action"
    }
} else {
    puts $summary "nothing to repair: every check met its margin on the routed block"
}
close $summary
puts [read [open $summary_file]]

if {[dict get $after setup] < 0 || [dict get $after hold] < 0} {
    fail "timing still missed after the ECO, see $summary_file"
}

global_connect
check_supplies
save_stage 9_eco
