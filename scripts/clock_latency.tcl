# ----------------------------------------------------------------------------
# clock_latency.tcl : clock insertion and skew of the routed block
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

# the same without derates, as a chip that derates the block itself reads it
foreach bound {-early -late} {
    set_timing_derate $bound 1.0 -cell_delay
    set_timing_derate $bound 1.0 -net_delay
}
measure $channel "without derates"
close $channel
puts "clock latency: written [file tail $::env(CLOCK_OUT)]"
