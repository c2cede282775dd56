# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the rxm block
# ----------------------------------------------------------------------------
# Run by tools.mk as 'gatesyn tools/synth.tcl', which passes the files and
# settings in SYNTH_* environment variables.

set out_dir      $env(SYNTH_OUT)
set taps         $env(SYNTH_MF_TAPS)
set sdc_file     $env(SYNTH_SDC)
set dont_use_tcl $env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow corner comes first and sets the units; the macros come last.
read_liberty $env(SYNTH_LIB_SLOW)
foreach macro_lib $env(SYNTH_LIB_MACROS) {
    read_liberty $macro_lib
}
read_lef -tech $env(SYNTH_TECH_LEF)

# approved cell list
source $dont_use_tcl
set_dont_use $dont_use_cells

# The probe cells carry metal up to met5, which holds power only, and the
# spare-cell macro is for ECOs, not for mapping.
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__macro_sparecell}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count $env(SYNTH_THREADS)

# Registers keep their names and are not joined, so the sign-off RTL check
# can pair them until the outline is frozen.
set_register_policy keep
set_keep_registers

set_design_rules -same_polarity -no_loops
set_clock_gating -off

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top rxm -parameter MF_TAPS_PER_CYCLE=$taps $env(SYNTH_RTL)
foreach folder $env(SYNTH_LIBRARY_DIRS) {
    read_rtl -library_dir $folder
}
link_design rxm

read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc_file

# Clock gates and the SRAM pin drivers stay as instantiated: the drivers are
# placed against the macro pins and must not be resized or removed.
set kept_cells [get_cells {*.u_icg *.u_driver *.u_port0_driver *.u_port1_driver}]
set_dont_touch $kept_cells
puts "synth: [llength $kept_cells] clock gates and SRAM pin drivers kept"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# no latch but the instantiated clock gates
set latches {}
foreach pattern {dlclkp_* sdlclkp_* dlx* dlr*} {
    lappend latches {*}[get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__$pattern"]
}
foreach cell $latches {
    set name [get_full_name $cell]
    if {![string match *.u_icg $name]} {
        error "synth: $name ([get_property $cell ref_name]) is a latch that the RTL does not instantiate"
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/rxm.v
report_results                          > $out_dir/results.txt
report_cell_usage -flat                 > $out_dir/cell_usage.txt
report_design_area                      > $out_dir/area.txt
report_estimate -path_count 20          > $out_dir/estimate.txt
report_checks -path_count 20 -digits 3  > $out_dir/checks.txt
report_wns -digits 3                    > $out_dir/wns.txt
