# ----------------------------------------------------------------------------
# unit_sizes.tcl : gatesyn synthesis with each unit kept, counted by unit
# ----------------------------------------------------------------------------
# Run by unit_sizes.mk as 'gatesyn tools/unit_sizes.tcl', with the settings of
# synth.tcl in the same SYNTH_* environment variables. SYNTH_SDC is the flat
# run's SDC with a / behind each unit instance.

set out_dir $env(SYNTH_OUT)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty $env(SYNTH_LIB_SLOW)
foreach macro_lib $env(SYNTH_LIB_MACROS) {
    read_liberty $macro_lib
}
read_lef -tech $env(SYNTH_TECH_LEF)

# approved cell list
source $env(SYNTH_DONT_USE)
set_dont_use $dont_use_cells
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__macro_sparecell}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count $env(SYNTH_THREADS)

set_register_policy keep
set_keep_registers

set_design_rules -same_polarity -no_loops
set_clock_gating -off

# The modules that the top instantiates keep their borders and all below
# them is flattened into them, so that every cell has one unit.
set unit_modules {
    reset_sync  clock_gate  gate_control  sample_fifo  stf_detector  ltf_timing
    capture_writer  capture_bank  replay_sequencer  derotator  fft64
    joint_estimator  equalizer  stream_out  apb_regs
}
set_keep_hierarchy $unit_modules

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top rxm -parameter MF_TAPS_PER_CYCLE=$env(SYNTH_MF_TAPS) $env(SYNTH_RTL)
foreach folder $env(SYNTH_LIBRARY_DIRS) {
    read_rtl -library_dir $folder
}
link_design rxm

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# A unit missing from the list would be flattened into the top.
set units {}
foreach instance [get_cells *] {
    set name [get_full_name $instance]
    if {![get_property $instance is_hierarchical]} {
        error "unit_sizes: $name ([get_property $instance ref_name]) is not a kept unit"
    }
    lappend units $name
    regsub {(__[0-9a-f]+|\$.*)$} [get_property $instance ref_name] {} module($name)
}
puts "unit_sizes: [llength $units] unit instances"

# The kept cells of synth.tcl, found by leaf name under the kept borders.
set kept_cells [get_cells -hierarchical {*u_icg *u_driver *u_port0_driver *u_port1_driver}]
set_dont_touch $kept_cells
puts "unit_sizes: [llength $kept_cells] clock gates and SRAM pin drivers kept"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize

write_netlist $out_dir/rxm_units.v
report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cell_usage.txt

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# Register clock nets carry no buffers yet, so each is driven by a clock
# port or by one root clock gate.
set branch_names {
    clk_core         free
    clk_smp          clk_smp
    pclk             pclk
    u_sample_gate    sample
    u_detector_gate  detector
    u_mf_gate        matched
    u_analysis_gate  analysis
    u_store_gate     store
}

proc branch_of_net {net} {
    global branch_names
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] == 1} {
        set source [get_full_name [lindex $ports 0]]
    } else {
        set drivers [get_pins -quiet -of_objects $net -filter {direction == output}]
        if {[llength $drivers] != 1} {
            error "unit_sizes: clock net [get_full_name $net] has no single port or driver"
        }
        set source [file dirname [file dirname [get_full_name [lindex $drivers 0]]]]
    }
    if {[regexp {^g_bank_gate\[([0-9]+)\]\.u_gate$} $source -> bank]} {
        return "bank $bank"
    }
    if {![dict exists $branch_names $source]} {
        error "unit_sizes: clock net [get_full_name $net] comes from $source, which has no branch name"
    }
    return [dict get $branch_names $source]
}

# ----------------------------------------------------------------------------
# Counts by unit
# ----------------------------------------------------------------------------
# Cells between the units, such as inverters and buffers on their ports and
# the tie cells, count as the top's.
lappend units rxm
set module(rxm) rxm
foreach unit $units {
    set cells($unit)      0
    set registers($unit)  0
    set macros($unit)     0
    set cell_area($unit)  0.0
    set macro_area($unit) 0.0
    set branches($unit)   {}
}

set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        dict set register_cells [get_full_name $cell] 1
    }
}

set branch_of_net_name {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    set unit [expr {$slash < 0 ? "rxm" : [string range $name 0 [expr {$slash - 1}]]}]
    if {![info exists cells($unit)]} {
        error "unit_sizes: $name lies in $unit, which is no unit instance"
    }
    set area [get_property $cell area]
    if {![string is double -strict $area] || $area <= 0} {
        error "unit_sizes: $name ([get_property $cell ref_name]) has no area"
    }
    incr cells($unit)
    if {[get_property $cell is_macro]} {
        incr macros($unit)
        set macro_area($unit) [expr {$macro_area($unit) + $area}]
        continue
    }
    set cell_area($unit) [expr {$cell_area($unit) + $area}]
    if {![dict exists $register_cells $name]} {
        continue
    }
    incr registers($unit)

    set clock_pins [get_pins -of_objects $cell -filter {is_register_clock == true}]
    if {[llength $clock_pins] != 1} {
        error "unit_sizes: register $name has [llength $clock_pins] clock pins"
    }
    set net [get_nets -of_objects [lindex $clock_pins 0]]
    set net_name [get_full_name $net]
    if {![dict exists $branch_of_net_name $net_name]} {
        dict set branch_of_net_name $net_name [branch_of_net $net]
    }
    dict incr branches($unit) [dict get $branch_of_net_name $net_name]
}

# ----------------------------------------------------------------------------
# Sums against the run's own report
# ----------------------------------------------------------------------------
set report [open $out_dir/results.txt r]
set reported {}
foreach line [split [read $report] \n] {
    if {[regexp {^(cells|registers) ([0-9]+)$} $line -> key value]} {
        dict set reported $key $value
    }
}
close $report

set sums {cells 0 registers 0}
foreach unit $units {
    dict incr sums cells $cells($unit)
    dict incr sums registers $registers($unit)
    if {$unit ne "rxm" && $cells($unit) == 0} {
        error "unit_sizes: unit $unit has no cells"
    }
}
dict for {key sum} $sums {
    if {![dict exists $reported $key]} {
        error "unit_sizes: results.txt gives no $key"
    }
    if {[dict get $reported $key] != $sum} {
        error "unit_sizes: the units hold $sum $key, the run reports [dict get $reported $key]"
    }
}
puts "unit_sizes: [dict get $sums cells] cells and [dict get $sums registers] registers in the units and the top"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set table [open $out_dir/units.tsv w]
puts $table [join {instance module cells registers macros cell_area macro_area branches} \t]
foreach unit $units {
    set branch_text {}
    dict for {branch count} $branches($unit) {
        lappend branch_text "$branch=$count"
    }
    if {$branch_text eq ""} {
        set branch_text -
    }
    puts $table [join [list $unit $module($unit) $cells($unit) $registers($unit) $macros($unit) \
        [format %.3f $cell_area($unit)] [format %.3f $macro_area($unit)] [join $branch_text ,]] \t]
}
close $table
