# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

# Read the final DEF
platform_read_lefs
read_def $::env(LAYOUT)

# Draw the layout without the fillers and the supply grid, so that the
# macros, the logic and the signal wires stand out. The M7 straps cover half
# of the die and would hide the rest.
set options {}
foreach control {{Instances/Physical/Fill cell} Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -width 1000 {*}$options $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
