# ----------------------------------------------------------------------------
# check_timing_model.tcl : port timing of the flat block or its model
# ----------------------------------------------------------------------------
# Runs from the repository root, because the constraints source a file by a
# relative path.

proc fail {message} {
    puts "TIMING MODEL FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    return $path
}

# Runs a command and stops on any warning or error that it prints, because
# a constraint that matches nothing is only a warning to the timer.
proc quiet {command {allowed {}}} {
    if {[catch {with_output_to_variable text $command} message]} {
        fail "[lindex $command 0]: $message"
    }
    foreach line [split $text "\n"] {
        if {[regexp {Warning|Error|WARNING|ERROR} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
            fail "[lindex $command 0]: $line"
        }
    }
    return $text
}

# Tap cells have no timing view and link as empty boxes.
set tap_cells {module sky130_fd_sc_hd__tapvpwrvgnd_1 not found}

set side    [setting TIMING_MODEL_SIDE]
set figures [setting TIMING_MODEL_OUT]
sta::set_thread_count [setting TIMING_MODEL_THREADS]

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
    foreach lib [setting TIMING_MODEL_LIBS] {
        quiet [list read_liberty [readable $lib]]
    }
    quiet [list read_verilog [readable [setting TIMING_MODEL_NETLIST]]]
    quiet {link_design rxm} $tap_cells
    quiet [list read_spef [readable [setting TIMING_MODEL_SPEF]]]

    # the port delays follow the mean arrival of the built tree
    set ::clock_tree_built 1
    quiet [list read_sdc [readable [setting TIMING_MODEL_SDC]]]
    set_propagated_clock [all_clocks]

    # Outputs that drive nothing, such as unused carries, have no parasitics.
    set annotation [quiet {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no count of unannotated drivers in:\n$annotation"
    }
    set open_drivers {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set others [[get_pins $name] connected_pin_iterator]
        while {[$others has_next]} {
            if {[[$others next] is_load]} {
                lappend open_drivers $name
                break
            }
        }
        $others finish
    }
    if {$partial > 0 || [llength $open_drivers]} {
        fail "[llength $open_drivers] loaded drivers and $partial partly without parasitics, such as [lrange $open_drivers 0 4]"
    }
    puts "parasitics: every loaded driver annotated, $unannotated drivers without loads skipped"

    # The block bounds its asynchronous resets by a path exception (a delay
    # bound from the port, no hold check), which a Liberty model cannot hold:
    # the model times each reset's release as a clocked check at the
    # synchronizers (their recovery) against the clock pins. The flat block is
    # timed the same way here, so that both sides give the same figure: the
    # bound is taken off these ports, which get an input delay of 0 from
    # every clock and keep no hold check.
    set resets [get_ports [setting TIMING_MODEL_RESET_PORTS]]
    if {[llength $resets] != [llength [setting TIMING_MODEL_RESET_PORTS]]} {
        fail "reset ports [setting TIMING_MODEL_RESET_PORTS] not all found"
    }
    quiet [list unset_path_exceptions -from $resets]
    quiet [list set_false_path -hold -from $resets]
    foreach clock [all_clocks] {
        quiet [list set_input_delay 0 -clock $clock -add_delay $resets]
    }

    # constraints of the whole block, of which the model run keeps the ports'
    write_sdc -digits 6 [setting TIMING_MODEL_PORT_SDC]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
} elseif {$side eq "model"} {
    foreach lib [setting TIMING_MODEL_LIBS] {
        quiet [list read_liberty [readable $lib]]
    }
    quiet [list read_liberty [readable [setting TIMING_MODEL_LIB]]]
    quiet [list read_verilog [readable [setting TIMING_MODEL_WRAPPER]]]
    quiet {link_design rxm_model_top}

    # Commands that name only ports, clocks or the design are kept. A port
    # delay loses its reference pin, which changes its arrival but neither
    # the required time at an input nor the arrival at an output.
    set port_commands {create_clock set_propagated_clock set_clock_uncertainty set_timing_derate
                       set_driving_cell set_load set_case_analysis set_input_delay set_output_delay
                       set_max_delay set_min_delay set_false_path}
    set kept 0
    set left_out {}
    set command ""
    set source [open [readable [setting TIMING_MODEL_PORT_SDC]]]
    while {[gets $source line] >= 0} {
        append command $line "\n"
        if {[string index $line end] eq "\\" || ![info complete $command]} {
            continue
        }
        set text [string trim [string map [list "\\\n" " "] $command]]
        set command ""
        if {$text eq "" || [string index $text 0] eq "#"} {
            continue
        }
        regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text "" text
        set name [lindex [split $text] 0]
        if {$name ni $port_commands || [regexp {get_pins|get_cells|get_nets|get_lib_cells} $text]} {
            dict incr left_out $name
            continue
        }
        quiet [list eval $text]
        incr kept
    }
    close $source
    if {$kept == 0} {
        fail "no port constraint read"
    }
    puts "port constraints: $kept kept, left out [dict get $left_out]"
} else {
    fail "TIMING_MODEL_SIDE is $side, not flat or model"
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# An input gives the required arrival of its data at the port, latest for
# setup and earliest for hold, an output the arrival of its data. Times are
# from the launching or capturing edge at the clock port.
set unconstrained 1e10

# A port with no constrained path, such as an unused bit or one held by case
# analysis, still has arrivals, so only its paths tell whether it is timed.
proc timed {port direction bound} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $bound -group_path_count 1]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $bound -group_path_count 1]
    }
    return [expr {[llength $ends] > 0}]
}

# a clock's name, or 'unclocked' on paths from ports without input delay
proc tag_clock {tag} {
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) } $tag -> clock]} {
        fail "unparsed path tag '$tag'"
    }
    return $clock
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}

# The searches from single ports leave the required times to be found again.
set ports [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]]
foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    dict set bounds $port [lmap bound {max min} { expr {[timed $port $direction $bound] ? $bound : [continue]} }]
}
sta::find_requireds

set out [open $figures w]
set count 0
foreach port $ports {
    if {$port in $clock_ports} {
        continue
    }
    set direction [get_property [get_ports $port] direction]
    set pin [sta::get_port_pin [get_ports $port]]
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            foreach bound [dict get $bounds $port] {
                set found {}
                set paths [$vertex path_iterator $edge $bound]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set clock [tag_clock [$path tag]]
                    if {$direction eq "input"} {
                        set value [$path required]
                        set pick [expr {$bound eq "max" ? "min" : "max"}]
                        set kind [expr {$bound eq "max" ? "setup" : "hold"}]
                    } else {
                        set value [$path arrival]
                        set pick $bound
                        set kind "output_$bound"
                    }
                    if {abs($value) > $unconstrained} {
                        continue
                    }
                    set value [expr {$value * 1e9}]
                    if {[dict exists $found $clock]} {
                        set value [tcl::mathfunc::$pick $value [dict get $found $clock]]
                    }
                    dict set found $clock $value
                }
                $paths finish
                dict for {clock value} $found {
                    puts $out [format "%s %s %s %s %.6f" $kind $port $edge $clock $value]
                    incr count
                }
            }
        }
    }
}

# Insertion delay of each clock, with the model's own clock tree delay. The
# model's clock tree figures are the tree's arrivals without derating, and
# the timer reads them so at the top (on R9's slow model, clk_core's latest
# rising insertion read 5.184 ns with the block's derates set, against
# 5.179 ns in the flat block without them and 5.438 ns with them), while the
# model's setup, hold and clock-to-output arcs carry the block's derates.
# Both sides are therefore read without derates here.
quiet unset_timing_derate
set latency [quiet [list report_clock_latency -include_internal_latency -digits 6]]
set clock ""
set edge ""
foreach line [split $latency "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        continue
    }
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
        continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
        set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        puts $out [format "latency_min %s %s %s %.6f" $port $edge $clock $early]
        puts $out [format "latency_max %s %s %s %.6f" $port $edge $clock $late]
        dict set latencies $clock,$edge 1
        incr count 2
    }
}
foreach clock [lmap object [all_clocks] { get_full_name $object }] {
    foreach edge {rise fall} {
        if {![info exists latencies] || ![dict exists $latencies $clock,$edge]} {
            fail "no $edge latency of $clock in:\n$latency"
        }
    }
}

puts $out "end $count"
close $out
puts "figures: $count written to $figures"
