# ----------------------------------------------------------------------------
# path_classes.tcl : worst path of each class of timing path at one corner
# ----------------------------------------------------------------------------
# Run by sta from the repository root with PATH_LIB, PATH_SRAM_LIBS,
# PATH_NETLIST, PATH_SPEF, PATH_SDC and PATH_OUT set. For each class below
# it writes the worst setup and the worst hold path in full to PATH_OUT and
# prints one line with the slack, start and end. It judges nothing: the
# sign-off command times the block. A selection that matches no pin or port
# stops the report.
#
# Classes:
#   all         every timed path
#   sram_read   from the SRAM read-data pins, which launch after the falling
#               edge of the macro clock, to the capture registers on the next
#               rising edge (the half-cycle reads)
#   sram_in     into the SRAM address, data, select and enable pins
#   enable      into the root gates' enable pins
#   sample_in, ready_in, apb_in, scan_in, resets
#               from those input ports
#   stream_out, apb_out, scan_out
#               to those output ports
# A class without a path in the constraints' mode (the scan inputs in the
# functional mode, hold on the resets) is written as such.

proc fail {message} {
    puts "PATH CLASSES FAIL: $message"
    exit 1
}

foreach name {PATH_LIB PATH_SRAM_LIBS PATH_NETLIST PATH_SPEF PATH_SDC PATH_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(PATH_LIB) $::env(PATH_SRAM_LIBS) $::env(PATH_NETLIST) \
        $::env(PATH_SPEF) $::env(PATH_SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

read_liberty $::env(PATH_LIB)
foreach lib $::env(PATH_SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATH_NETLIST)
link_design rxm
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)

proc ports {patterns} {
    set found [get_ports -quiet $patterns]
    if {[llength $found] == 0} {
        fail "no port matches $patterns"
    }
    return $found
}

set classes [list \
    all        {} \
    sram_read  [list -from [get_pins -hierarchical {*u_macro/dout0[*] *u_macro/dout1[*]}]] \
    sram_in    [list -to [get_pins -hierarchical {*u_macro/addr0[*] *u_macro/addr1[*] *u_macro/din0[*]
                                                  *u_macro/csb0 *u_macro/csb1 *u_macro/web0}]] \
    enable     [list -to [get_pins -hierarchical {*u_icg/GATE}]] \
    sample_in  [list -from [ports {smp_i* smp_q* smp_valid}]] \
    ready_in   [list -from [ports rx_tready]] \
    apb_in     [list -from [ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]] \
    scan_in    [list -from [ports scan_in*]] \
    resets     [list -from [ports {rst_core_n rst_smp_n presetn}]] \
    stream_out [list -to [ports {rx_tdata* rx_tvalid rx_tlast rx_detect}]] \
    apb_out    [list -to [ports {apb_prdata* apb_pready apb_pslverr apb_irq}]] \
    scan_out   [list -to [ports scan_out*]]]

set out [open $::env(PATH_OUT) w]
puts $out "# worst setup and hold path of each class, [file tail $::env(PATH_LIB)], [file tail $::env(PATH_SDC)]"
foreach {name selection} $classes {
    if {[llength $selection] && [llength [lindex $selection 1]] == 0} {
        fail "class $name selects no pin"
    }
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$selection]
        if {[llength $ends] == 0} {
            set line [format "%-10s %-5s no path" $name $check]
            puts $line
            puts $out "\n== $line"
            continue
        }
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set stop  [get_full_name [get_property $worst endpoint]]
        set line [format "%-10s %-5s slack %8.3f ns  from %s  to %s" $name $check $slack $start $stop]
        puts $line
        puts $out "\n== $line"
        sta::with_output_to_variable text [list report_checks -path_delay $delay {*}$selection \
            -group_path_count 1 -digits 3]
        puts $out $text
    }
}
close $out
