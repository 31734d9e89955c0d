# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

# Read the final DEF
platform_read_lefs
read_def $::env(LAYOUT)

# Draw the layout without the fillers, so that the macros, the logic strips
# and the wires stand out at 800 pixels.
save_image -width 800 -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
