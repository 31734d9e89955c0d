# Deliberate test bug: leaves a signal port of a copy of the routed layout
# bare and keeps its net from repairs, in place, for the fault of the ECO
# stage's port-buffer guard
#   PORT  the port (rst_n unless given)
# Where the port drives a buffer, the buffer is taken out, its loads are
# joined to the port's net and the two nets are routed again, so that the
# ECO stage's extraction finds no open net. The net is then marked
# do-not-touch, so that the guard can put no buffer on it and must stop the
# stage.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/platform.tcl
platform_read_lefs
read_db $::env(LAYOUT)
set block [ord::get_db_block]

set port rst_n
if {[info exists ::env(PORT)]} {
    set port $::env(PORT)
}
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "damage: no port $port with a net"
    exit 1
}
set net [$bterm getNet]
global_route -start_incremental

# Take out each buffer on the port's net and join its loads to the net
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    set output ""
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            set output [$pin getNet]
        }
    }
    if {$output eq "" || $output eq "NULL"} {
        puts "damage: buffer [$inst getName] drives nothing"
        exit 1
    }
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $net
        }
    }
    puts "damage: buffer [$inst getName] taken off $port, [llength [$net getITerms]] pins now on its net"
    foreach wired [list $net $output] {
        if {[$wired getWire] ne "NULL"} {
            odb::dbWire_destroy [$wired getWire]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set loads 0
foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr loads
    }
}
if {$loads == 0} {
    puts "damage: $port still meets only buffers"
    exit 1
}
global_route -end_incremental
detailed_route
$net setDoNotTouch 1
puts "damage: $port bare on $loads pins, its net [$net getName] kept from repairs"
write_db $::env(LAYOUT)
