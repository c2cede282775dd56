# ----------------------------------------------------------------------------
# power_grid.tcl : rails, straps and macro connections
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
global_connect

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# met1 rails under the cells, met4 straps over the rows, and met5 straps
# across the whole block; the met5 straps are the block's supply pins.
set_voltage_domain -name CORE -power $power(net) -ground $power(ground)

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $power(met4_width) \
    -pitch $power(met4_pitch) -offset $power(met4_offset)
add_pdn_stripe -grid core -layer met5 -width $power(met5_width) \
    -pitch $power(met5_pitch) -offset $power(met5_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAM supply pins are met4 rings; the met5 straps that cross a macro
# drop onto its ring.
define_pdn_grid -name macros -macro -cells {sky130_sram_.*} -halo $floorplan(halo) -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net [list $power(net) $power(ground)] {
    if {[catch {check_power_grid -net $net -error_file $layout_dir/reports/grid_$net.rpt} message]} {
        fail "power grid of $net: $message"
    }
}

check_supplies

save_stage 2_power
