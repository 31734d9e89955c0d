# Netlist of a layout database

set layout $::env(LAYOUT)
set netlist $::env(NETLIST)
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/platform.tcl

# Read the layout
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    platform_read_lefs
    read_def $layout
}

# Leave the physical cells out
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "write_netlist: wrote $netlist"
