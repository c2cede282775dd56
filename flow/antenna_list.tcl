# ----------------------------------------------------------------------------
# antenna_list.tcl : antenna check of the routed DEF by OpenROAD
# ----------------------------------------------------------------------------
# The router's own check passes a few long met4 nets that OpenROAD's check,
# which sign-off uses, reads 1 to 4% over their limit (runs R3 and R4). This
# step lists those nets for the finishing stage, which gives them diodes.

source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(RXM_LAYOUT)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $layout_dir/8_route.def
check_antennas -report_file $layout_dir/reports/8_route_antenna.rpt
if {![file exists $layout_dir/reports/8_route_antenna.rpt]} {
    puts "LAYOUT FAIL: no antenna report"
    exit 1
}
