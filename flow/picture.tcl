# ----------------------------------------------------------------------------
# picture.tcl : image of a placed stage from its DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $::env(RXM_PICTURE_DEF)

# cells, macros and pins; the grid, rows and tracks would hide them
set options {}
foreach {control visible} {
    Nets/Power                        false
    Nets/Ground                       false
    Layers/met5                       false
    Layers/via4                       false
    Instances/Physical/Welltap        false
    {Instances/Physical/Fill cell}    false
} {
    lappend options -display_option [list $control $visible]
}

# a placed stage has no signal wires, and met4 holds only the straps there
if {![info exists ::env(RXM_PICTURE_ROUTED)]} {
    lappend options -display_option [list Layers/met4 false]
}

save_image -width $::env(RXM_PICTURE_WIDTH) {*}$options $::env(RXM_PICTURE)
