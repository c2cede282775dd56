# ----------------------------------------------------------------------------
# common.tcl : loading, checking and saving of layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(RXM_LAYOUT)
file mkdir $layout_dir/reports

proc fail {message} {
    puts "LAYOUT FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------
proc read_libraries {} {
    global kit
    set_thread_count $kit(threads)
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach lef $kit(macro_lefs) {
        read_lef $lef
    }
    read_liberty $kit(slow_lib)
    foreach lib $::env(RXM_MACRO_LIBS) {
        read_liberty $lib
    }
}

# A constraint that matches nothing is only a warning to the timer, so any
# warning while the SDC is read stops the flow.
proc read_constraints {} {
    global kit
    tee -variable sdc_log [list read_sdc $::env(RXM_SDC)]
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $sdc_log line]} {
        fail "constraints: $line"
    }
    source $::env(RXM_DONT_USE)
    set_dont_use $dont_use_cells
    set_dont_use $kit(dont_use)
    source $kit(platform)/setRC.tcl
}

proc check_constraints {} {
    tee -variable setup_log {check_setup -unconstrained_endpoints -verbose}
    if {[regexp {unconstrained endpoint} $setup_log]} {
        fail "unconstrained endpoints\n$setup_log"
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc load_netlist {} {
    read_libraries
    read_verilog $::env(RXM_NETLIST)
    link_design rxm
    read_constraints
    supply_rules
}

proc load_stage {name} {
    global layout_dir floorplan
    read_libraries
    read_db $layout_dir/$name.odb
    read_constraints
    supply_rules
    set_routing_layers -signal $floorplan(signal)
}

proc save_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
    write_verilog $layout_dir/$name.v
}

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------
proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# A tie cell or an and2_0 that abuts some cells breaks the implant spacing
# rule npc.2 (run R2: three and2_0 beside buf_1 cells), so both keep a free
# site on each side at every legalization.
proc pad_cells {} {
    global kit
    set_placement_padding -masters $kit(padded) -left 1 -right 1
}

# The router's check returns nothing, so its markers are counted in the
# report that it writes.
proc router_markers {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} {
        fail "the router's check wrote no report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Cells and macros share one supply pair; the macros' vccd1 and vssd1 join it.
proc supply_rules {} {
    global power
    add_global_connection -net $power(net)    -pin_pattern {^VPWR$}  -power
    add_global_connection -net $power(net)    -pin_pattern {^VPB$}
    add_global_connection -net $power(net)    -pin_pattern {^vccd1$}
    add_global_connection -net $power(ground) -pin_pattern {^VGND$}  -ground
    add_global_connection -net $power(ground) -pin_pattern {^VNB$}
    add_global_connection -net $power(ground) -pin_pattern {^vssd1$}
}

# every supply pin of every cell and macro is on its net
proc check_supplies {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        fail "[llength $unconnected] unconnected supply pins, such as [lrange $unconnected 0 4]"
    }
}

# ----------------------------------------------------------------------------
# Fixed cells
# ----------------------------------------------------------------------------
# Puts a cell on the free sites nearest to a point and fixes it there,
# ahead of global placement, with PADDING free sites kept on each side. Rows
# are searched outwards from the point.
proc place_near {inst x y {padding 0}} {
    global occupied
    set block [ord::get_db_block]
    if {![info exists occupied]} {
        foreach placed [$block getInsts] {
            if {[$placed getPlacementStatus] eq "NONE" || [[$placed getMaster] isBlock]} {
                continue
            }
            set box [$placed getBBox]
            lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
        }
    }

    set width [[$inst getMaster] getWidth]
    set target_x [dbu $x]
    set target_y [dbu $y]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs([$box yMin] - $target_y)}]
        if {$distance < [dbu 30]} {
            lappend candidates [list $distance $row]
        }
    }

    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set pitch [$row getSpacing]
        set start [expr {[$box xMin] + (($target_x - [$box xMin]) / $pitch) * $pitch}]
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $pitch}]
                set right [expr {$left + $width}]
                set padded_left [expr {$left - $padding * $pitch}]
                set padded_right [expr {$right + $padding * $pitch}]
                if {$padded_left < [$box xMin] || $padded_right > [$box xMax]} {
                    continue
                }
                set free 1
                if {[info exists occupied([$box yMin])]} {
                    foreach span $occupied([$box yMin]) {
                        if {$padded_left < [lindex $span 1] && [lindex $span 0] < $padded_right} {
                            set free 0
                            break
                        }
                    }
                }
                if {$free} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $left [$box yMin]
                    $inst setPlacementStatus FIRM
                    lappend occupied([$box yMin]) [list $padded_left $padded_right]
                    return
                }
            }
        }
    }
    fail "no free site near $x $y for [$inst getName]"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Fixes the buffer of a port on the core edge beside its pin, so that the wire
# from the pin to a gate stays short.
proc fix_port_buffer {bterm inst} {
    global floorplan
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [microns [$pin xCenter]]
    set y [microns [$pin yCenter]]
    set inset [expr {$floorplan(halo) + 2.0}]
    set x [expr {max([microns [$core xMin]] + $inset, min([microns [$core xMax]] - $inset - 5.0, $x))}]
    set y [expr {max([microns [$core yMin]] + $inset, min([microns [$core yMax]] - $inset - 3.0, $y))}]
    place_near $inst $x $y
}
