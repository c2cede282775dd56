# ----------------------------------------------------------------------------
# clock_latency.tcl : clock insertion, skew and branches of the routed block
# ----------------------------------------------------------------------------
# Run by sta from the repository root with CLOCK_LIB, CLOCK_SRAM_LIBS,
# CLOCK_NETLIST, CLOCK_SPEF, CLOCK_SDC and CLOCK_OUT set.

proc fail {message} {
    puts "CLOCK LATENCY FAIL: $message"
    exit 1
}

foreach name {CLOCK_LIB CLOCK_SRAM_LIBS CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(CLOCK_LIB) $::env(CLOCK_SRAM_LIBS) $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) \
        $::env(CLOCK_SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

read_liberty $::env(CLOCK_LIB)
foreach lib $::env(CLOCK_SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design rxm
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Register clock pins by clock
# ----------------------------------------------------------------------------
# Late rising arrivals at the flops' clock pins. Clock gates and macros are
# no sinks of the tree and are reported apart.
proc measure {channel label} {
    array set late {}
    array set macro {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *dlclkp* $cell]} {
            continue
        }
        set clock [join [lmap one [get_property $pin clocks] {get_name $one}] +]
        if {$clock eq ""} {
            fail "[get_full_name $pin] has no clock"
        }
        if {[string match sky130_sram* $cell]} {
            lappend macro($clock) [get_property $pin arrival_max_rise]
        } else {
            lappend late($clock) [get_property $pin arrival_max_rise]
        }
    }
    if {![array size late]} {
        fail "no register clock pin has an arrival"
    }
    puts $channel "== $label"
    puts $channel [format "%-10s %6s %8s %8s %8s %8s" clock sinks min mean max skew]
    foreach clock [lsort [array names late]] {
        set values $late($clock)
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $channel [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock [llength $values] $low [mean $values] \
            $high [expr {$high - $low}]]
    }
    foreach clock [lsort [array names macro]] {
        set values $macro($clock)
        puts $channel [format "macros of %-10s %4d pins %8.3f to %8.3f" $clock [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

set channel [open $::env(CLOCK_OUT) w]
measure $channel "with the constraints' derates"

# root clock gates
foreach cell [get_cells *] {
    if {[string match *dlclkp* [get_property $cell ref_name]]} {
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set gated_pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
        puts $channel [format "gate %-36s CLK %8.3f GCLK %8.3f" [get_full_name $cell] \
            [get_property $clock_pin arrival_max_rise] [get_property $gated_pin arrival_max_rise]]
    }
}

# ----------------------------------------------------------------------------
# Insertion by branch
# ----------------------------------------------------------------------------
# A branch runs from a clock port or a root gate's GCLK through buffers and
# inverters to its sinks, and the gates are sinks of the clk_core port's
# branch. Levels count the tree cells from the branch's start to a sink.
# Arrivals are late and rising; every sink of these trees sits behind buffers
# alone or behind an even number of inverters. A tree cell whose output is
# open is a load cell of the balance and is left out.
proc branch_walk {net} {
    set sinks {}
    set tree  {}
    set front [list $net]
    set level 0
    while {[llength $front] > 0} {
        set next {}
        incr level
        foreach driven $front {
            foreach pin [get_pins -quiet -of_objects $driven -filter "direction == input"] {
                set inst [get_cells -of_objects $pin]
                set cell [get_lib_cells -of_objects $inst]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    set output [get_pins -of_objects $inst -filter "direction == output"]
                    if {[sta::Pin_net $output] ne "NULL"} {
                        lappend tree [list $output $level]
                        lappend next [get_nets -of_objects $output]
                    }
                } else {
                    lappend sinks [list $pin [expr {$level - 1}]]
                }
            }
        }
        set front $next
    }
    return [list $sinks $tree]
}

# flops only; gates, macros and antenna diodes on the tree are left out
set flop_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *dlclkp* $cell] && ![string match sky130_sram* $cell]} {
        dict set flop_clock_pins [get_full_name $pin] 1
    }
}

proc register_sinks {sinks} {
    set registers {}
    foreach sink $sinks {
        if {[dict exists $::flop_clock_pins [get_full_name [lindex $sink 0]]]} {
            lappend registers $sink
        }
    }
    return $registers
}

proc arrival_range {sinks} {
    set values [lmap sink $sinks {get_property [lindex $sink 0] arrival_max_rise}]
    set levels [lmap sink $sinks {lindex $sink 1}]
    return [list [llength $values] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
                [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

set gate_levels [dict create]
puts $channel "== clock ports to their sinks, with the constraints' derates"
puts $channel [format "%-10s %6s %7s %8s %8s %8s" clock sinks levels min mean max]
set port_walks {}
foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
    foreach source [get_property [get_clocks $clock] sources] {
        set name [get_full_name $source]
        lassign [branch_walk [get_nets $name]] sinks tree
        foreach sink $sinks {
            set inst [get_cells -of_objects [lindex $sink 0]]
            if {[string match *dlclkp* [get_property $inst ref_name]]} {
                dict set gate_levels [get_full_name $inst] [lindex $sink 1]
            }
        }
        set registers [register_sinks $sinks]
        if {[llength $registers] == 0} {
            fail "no register on the branch of $name"
        }
        lassign [arrival_range $registers] count low_level high_level low average high
        puts $channel [format "%-10s %6d %3d-%-3d %8.3f %8.3f %8.3f" $name $count $low_level $high_level \
            $low $average $high]
        lappend port_walks $name $tree
    }
}

# tree cell outputs by level from each port: where the insertion is taken
puts $channel "== tree levels from each clock port, late arrival at the cells' outputs"
puts $channel [format "%-10s %5s %5s %8s %8s  %s" clock level cells min max "cells by kind"]
foreach {name tree} $port_walks {
    array unset by_level
    foreach entry $tree {
        lappend by_level([lindex $entry 1]) [lindex $entry 0]
    }
    foreach level [lsort -integer [array names by_level]] {
        set outputs $by_level($level)
        set values [lmap pin $outputs {get_property $pin arrival_max_rise}]
        array unset kinds
        foreach pin $outputs {
            incr kinds([regsub {^sky130_fd_sc_hd__} [get_property [get_cells -of_objects $pin] ref_name] {}])
        }
        set kind_list [join [lmap kind [lsort [array names kinds]] {format "%s %d" $kind $kinds($kind)}] ", "]
        puts $channel [format "%-10s %5d %5d %8.3f %8.3f  %s" $name $level [llength $outputs] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $kind_list]
    }
}

# each root gate: pin to its clock pin, then its own tree to the sinks
puts $channel "== root gates to their sinks, with the constraints' derates"
puts $channel [format "%-30s %6s %6s %8s %8s %7s %8s %8s %8s %8s" gate sinks ahead CLK GCLK behind \
    min mean max GCLK_mean]
foreach cell [lsort [lmap one [get_cells -quiet -filter "ref_name =~ *dlclkp*"] {get_full_name $one}]] {
    set clock_pin [get_pins $cell/CLK]
    set gated_pin [get_pins $cell/GCLK]
    lassign [branch_walk [get_nets -of_objects $gated_pin]] sinks tree
    set registers [register_sinks $sinks]
    if {[llength $registers] == 0} {
        fail "no register behind $cell"
    }
    if {![dict exists $gate_levels $cell]} {
        fail "$cell is not reached from a clock port through buffers"
    }
    lassign [arrival_range $registers] count low_level high_level low average high
    set gated [get_property $gated_pin arrival_max_rise]
    puts $channel [format "%-30s %6d %6d %8.3f %8.3f %3d-%-3d %8.3f %8.3f %8.3f %8.3f" \
        [regsub {\.u_icg$} $cell {}] $count [dict get $gate_levels $cell] \
        [get_property $clock_pin arrival_max_rise] $gated $low_level $high_level $low $average $high \
        [expr {$average - $gated}]]
}

# the same without derates, as a chip that derates the block itself reads it
foreach bound {-early -late} {
    set_timing_derate $bound 1.0 -cell_delay
    set_timing_derate $bound 1.0 -net_delay
}
measure $channel "without derates"
close $channel
puts "clock latency: written [file tail $::env(CLOCK_OUT)]"
