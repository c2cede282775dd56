# ----------------------------------------------------------------------------
# finish.tcl : fill, final checks and the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_scenes 8_route
check_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------
# Each gate pin that the antenna list names gets diodes beside it; one diode
# raises a met4 limit by about 170, more than the 1 to 4% that these nets
# miss by.
set diodes_per_pin 2
set channel [open $layout_dir/reports/8_route_antenna.rpt]
set net_name ""
set pin_name ""
set antenna_pins {}
while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
        continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
        continue
    }
    if {[string match "*VIOLATED*" $line] && [lsearch -exact $antenna_pins [list $net_name $pin_name]] < 0} {
        lappend antenna_pins [list $net_name $pin_name]
    }
}
close $channel

global_route -start_incremental
set diodes 0
foreach entry $antenna_pins {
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
set_placement_padding -masters $kit(padded) -left 1 -right 1
detailed_placement
global_connect
global_route -end_incremental
puts [format "%-28s %12d on %d pins" "antenna diodes" $diodes [llength $antenna_pins]]

if {$diodes} {
    detailed_route \
        -output_drc           $layout_dir/reports/9_final_route_drc.rpt \
        -bottom_routing_layer met1 \
        -top_routing_layer    met4 \
        -verbose              1
}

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
set markers [detailed_route -check_only -output_drc $layout_dir/reports/9_final_drc.rpt]
set antennas [check_antennas -report_file $layout_dir/reports/9_final_antenna.rpt]
puts [format "%-28s %12s" "router markers" $markers]
puts [format "%-28s %12s" "antenna violations" $antennas]

save_stage 9_final
