# ----------------------------------------------------------------------------
# macro_pin_report.tcl : transition at the SRAM address and mask pins
# ----------------------------------------------------------------------------
# Run by sta from the repository root with MACRO_PIN_LIB, MACRO_PIN_SRAM_LIBS,
# MACRO_PIN_NETLIST, MACRO_PIN_SPEF, MACRO_PIN_SDC and MACRO_PIN_OUT set.
# The limit is the macro Liberty's 40 ps on these pins.

proc fail {message} {
    puts "MACRO PIN FAIL: $message"
    exit 1
}

foreach name {MACRO_PIN_LIB MACRO_PIN_SRAM_LIBS MACRO_PIN_NETLIST MACRO_PIN_SPEF MACRO_PIN_SDC MACRO_PIN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(MACRO_PIN_LIB) $::env(MACRO_PIN_SRAM_LIBS) $::env(MACRO_PIN_NETLIST) \
        $::env(MACRO_PIN_SPEF) $::env(MACRO_PIN_SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

read_liberty $::env(MACRO_PIN_LIB)
foreach lib $::env(MACRO_PIN_SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MACRO_PIN_NETLIST)
link_design rxm
set ::clock_tree_built 1
read_sdc $::env(MACRO_PIN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_PIN_SPEF)

# ----------------------------------------------------------------------------
# Pins, their loads and their drivers
# ----------------------------------------------------------------------------
proc net_load {net} {
    set text [sta::with_output_to_variable report [list report_net -digits 5 [get_full_name $net]]]
    if {![regexp {Total capacitance:\s+([0-9.]+)} $report -> load]} {
        fail "no total capacitance for [get_full_name $net]"
    }
    return $load
}

proc only_driver {net} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        fail "[get_full_name $net] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

set limit 0.040
# The banks' port-1 address pins are tied off with their port and are left
# out. The mask pins are driven by tie cells, which have no input.
set rows {}
set tied 0
foreach pin [get_pins -hierarchical {*u_macro/addr0[*] *u_macro/wmask0[*] u_joint_estimator*u_macro/addr1[*]}] {
    set net [get_nets -of_objects $pin]
    set driver [only_driver $net]
    set driver_cell [get_cells -of_objects $driver]
    set cell [get_property $driver_cell ref_name]
    if {$cell eq "sky130_fd_sc_hd__conb_1"} {
        incr tied
        lappend rows [list [get_full_name $pin] [get_property $pin slew_max] [net_load $net] $cell 0.0 none]
        continue
    }
    set driver_input [lindex [get_pins -of_objects $driver_cell -filter "direction == input"] 0]
    set source [only_driver [get_nets -of_objects $driver_input]]
    lappend rows [list [get_full_name $pin] \
        [get_property $pin slew_max] \
        [net_load $net] \
        $cell \
        [get_property $driver_input slew_max] \
        [get_property [get_cells -of_objects $source] ref_name]]
}

if {[llength $rows] != 124} {
    fail "found [llength $rows] address and mask pins, expected 124"
}

set channel [open $::env(MACRO_PIN_OUT) w]
puts $channel [format "%-62s %9s %8s %-26s %9s %s" pin "slew ps" "load fF" driver "input ps" "input driven by"]
set over 0
set worst {"" 0}
foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row name slew load cell input_slew source
    puts $channel [format "%-62s %9.3f %8.2f %-26s %9.1f %s" $name [expr {1000 * $slew}] [expr {1000 * $load}] \
        [regsub {^sky130_fd_sc_hd__} $cell {}] [expr {1000 * $input_slew}] [regsub {^sky130_fd_sc_hd__} $source {}]]
    if {$slew > $limit} {
        incr over
    }
}
close $channel
set worst [lindex [lsort -real -decreasing -index 1 $rows] 0]
puts [format "macro pins: %d, %d of them on tie cells, over %.0f ps: %d, worst %.3f ps at %s" [llength $rows] $tied [expr {1000 * $limit}] $over \
    [expr {1000 * [lindex $worst 1]}] [lindex $worst 0]]
