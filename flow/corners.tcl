# ----------------------------------------------------------------------------
# corners.tcl : both modes at the slow and fast corners
# ----------------------------------------------------------------------------
# From the clock tree on, repairs see four scenes: the functional and the
# shift constraints, each at the slow and the fast corner. Hold in shift mode
# is then mended with the rest, since a chain link has no logic between its
# flops. The macros have a typical view only, which serves both corners.

set flow_dir [file dirname [file normalize [info script]]]

proc load_scenes {name} {
    global kit layout_dir floorplan
    set_thread_count $kit(threads)
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach lef $kit(macro_lefs) {
        read_lef $lef
    }
    read_liberty $kit(slow_lib)
    read_liberty $kit(fast_lib)
    set macro_libs {}
    foreach lib $::env(RXM_MACRO_LIBS) {
        read_liberty $lib
        lappend macro_libs [get_name [lindex [get_libs *[file rootname [file tail $lib]]*] 0]]
    }
    read_db $layout_dir/$name.odb
    read_modes
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set lib [file rootname [file tail $kit(${corner}_lib)]]
            define_scene ${mode}_$corner -mode $mode -liberty [concat $lib $macro_libs]
        }
    }
    source $::env(RXM_DONT_USE)
    set_dont_use $dont_use_cells
    set_dont_use $kit(dont_use)
    source $kit(platform)/setRC.tcl
    supply_rules
    set_routing_layers -signal $floorplan(signal)
}

# A constraint that matches nothing is only a warning to the timer, so any
# warning while the modes are read stops the flow. The note that a mode has
# several scenes comes with every read once the scenes exist.
proc read_modes {} {
    set scan_enable [file join $::flow_dir scan_enable.sdc]
    foreach {mode sdc} [list func $::env(RXM_SDC) shift $::env(RXM_SHIFT_SDC) shift $scan_enable] {
        tee -variable sdc_log [list read_sdc -mode $mode $sdc]
        regsub -all -line {^.*STA-1556.*$} $sdc_log {} sdc_log
        if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $sdc_log line]} {
            fail "constraints of $mode: $line"
        }
    }
}
