# ----------------------------------------------------------------------------
# power_check.tcl : armed-idle to full-analysis power ratio verdict
# ----------------------------------------------------------------------------
# One MISS line for each failed item, then POWER PASS or POWER FAIL. Any
# miss, a missing file or a missing field among them, ends with exit 1.

set options {-limit "" -coverage "" -idle "" -idle-run "" -idle-trace "" -full "" -full-run "" -full-trace "" -corner ""}
array set option $options
foreach {name value} $argv {
    if {![info exists option($name)]} {
        puts "POWER FAIL: unknown option $name"
        exit 1
    }
    set option($name) $value
}
foreach {name default} $options {
    if {$option($name) eq ""} {
        puts "POWER FAIL: $name is not given"
        exit 1
    }
}

set misses {}
proc miss {key message} {
    lappend ::misses $key
    puts [format "MISS  %-16s %s" $key $message]
}

proc read_lines {path} {
    if {![file readable $path]} {
        return ""
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split $text \n]
}

# ----------------------------------------------------------------------------
# Runs and windows
# ----------------------------------------------------------------------------
# The netlist must pass the whole run, and the trace must cover exactly the
# window that the run printed, in the file that the report read.
proc window_check {role name run_log trace_log} {
    set lines [read_lines $run_log]
    set verdict ""
    set failed 0
    foreach line $lines {
        if {[regexp {^BENCH (PASS|FAIL)} $line -> word]} {
            set verdict $word
            if {$word eq "FAIL"} {
                set failed 1
            }
        }
        regexp "^FIGURE ${name}_start_ns (\[0-9.\]+)" $line -> start
        regexp "^FIGURE ${name}_end_ns (\[0-9.\]+)" $line -> end
    }
    if {[llength $lines] == 0} {
        miss ${role}_run "no run log $run_log"
    } elseif {$verdict ne "PASS" || $failed} {
        miss ${role}_run "the netlist did not pass the run, $run_log"
    }
    foreach log [list $run_log $trace_log] {
        set status [lindex [read_lines $log.status] 0]
        if {$status ne "0"} {
            miss ${role}_run "the simulator ended $log with status '$status'"
        }
    }
    if {![info exists start] || ![info exists end]} {
        miss ${role}_window "$run_log prints no $name window"
        return ""
    }

    set trace ""
    foreach line [read_lines $trace_log] {
        regexp "^POWER window $name trace (\\S+) open (\[0-9.\]+) ns" $line -> trace open
        regexp "^POWER window $name trace \\S+ close (\[0-9.\]+) ns" $line -> close
    }
    if {![info exists open] || ![info exists close]} {
        miss ${role}_window "$trace_log holds no traced $name window"
        return ""
    }
    if {abs($open - $start) > 0.001 || abs($close - $end) > 0.001} {
        miss ${role}_window "traced $open to $close ns, the run's $name window is $start to $end ns"
    }
    set length_us [expr {($end - $start) / 1000.0}]
    if {$length_us < 10.0} {
        miss ${role}_window [format "the %s window lasts %.1f us, under 10 us" $name $length_us]
    }
    return [list $trace $length_us]
}

# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------
set fields {window netlist activity parasitics clocks pins_annotated pins_total
            cells_internal_mw cells_switching_mw cells_leakage_mw cells_total_mw macro_total_mw total_total_mw}

proc report_check {role name path trace coverage} {
    global fields
    array set value {}
    foreach line [read_lines $path] {
        if {[regexp {^(\S+)\s+(.*\S)\s*$} $line -> key text] && $key ne "branch"} {
            set value($key) $text
        }
    }
    foreach key $fields {
        if {![info exists value($key)]} {
            miss ${role}_report "$path gives no $key"
            return ""
        }
    }
    if {$value(window) ne $name} {
        miss ${role}_report "$path is the $value(window) window, not $name"
    }
    if {$trace ne "" && [file normalize $value(activity)] ne [file normalize $trace]} {
        miss ${role}_report "$path read $value(activity), the $name trace is $trace"
    }
    foreach key {pins_annotated pins_total cells_total_mw} {
        if {![string is double -strict $value($key)] || $value($key) < 0} {
            miss ${role}_report "$key is $value($key) in $path"
            return ""
        }
    }
    foreach key {pins_total cells_total_mw} {
        if {$value($key) == 0} {
            miss ${role}_report "$key is 0 in $path"
            return ""
        }
    }
    set share [expr {100.0 * $value(pins_annotated) / $value(pins_total)}]
    if {$share < $coverage} {
        miss ${role}_coverage [format "%.2f%% of pins annotated from the activity, under %s%%" $share $coverage]
    }
    return [list $value(cells_total_mw) $value(cells_internal_mw) $value(cells_switching_mw) \
                 $value(cells_leakage_mw) $value(macro_total_mw) $share $value(netlist) $value(parasitics) \
                 $value(clocks)]
}

set idle_window [window_check idle idle $option(-idle-run) $option(-idle-trace)]
set full_window [window_check full analysis $option(-full-run) $option(-full-trace)]
set idle [report_check idle idle $option(-idle) [lindex $idle_window 0] $option(-coverage)]
set full [report_check full analysis $option(-full) [lindex $full_window 0] $option(-coverage)]

if {$idle ne "" && $full ne "" && [lindex $idle 6] ne [lindex $full 6]} {
    miss netlist "idle read [lindex $idle 6], full analysis read [lindex $full 6]"
}

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------
if {$idle ne "" && $full ne ""} {
    puts ""
    puts [format "%-14s %9s %9s %9s %9s %9s %9s %9s" window "cells mW" internal switching leakage "macro mW" "pins %" "us"]
    foreach role {idle full} values [list $idle $full] window [list $idle_window $full_window] {
        lassign $values cells internal switching leakage macro share
        puts [format "%-14s %9.3f %9.3f %9.3f %9.4f %9.3f %9.2f %9.1f" \
                  $role $cells $internal $switching $leakage $macro $share [lindex $window 1]]
    }
    puts "corner         $option(-corner) standard cells, typical macros"
    puts "netlist        [lindex $idle 6]"
    puts "parasitics     [lindex $idle 7]"
    puts "clocks         [lindex $idle 8]"
    set ratio [expr {100.0 * [lindex $idle 0] / [lindex $full 0]}]
    puts [format "ratio          %.2f%% of full-analysis standard-cell power, limit %s%%" $ratio $option(-limit)]
    if {$ratio > $option(-limit)} {
        miss ratio [format "armed idle takes %.2f%% of full-analysis standard-cell power, limit %s%%" $ratio $option(-limit)]
    }
}

if {[llength $misses] > 0} {
    puts "POWER FAIL: [llength $misses] misses ([lsort -unique $misses])"
    exit 1
}
puts "POWER PASS"
exit 0
