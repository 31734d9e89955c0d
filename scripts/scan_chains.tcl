# Scan chain order and netlist

set root [file dirname [file dirname [file normalize [info script]]]]
set name scan_chains

proc fail {message} {
    global name
    puts "$name: FAIL $message"
    exit 1
}

foreach variable {LAYOUT CHAINS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set layout [file normalize $::env(LAYOUT)]
set chains_file $::env(CHAINS)

if {[catch {
    source $root/flow/platform.tcl
    source $root/flow/targets.tcl
    source $root/flow/scan.tcl
} message]} {
    fail "cannot read the flow scripts: $message"
}

# Read the layout
if {![file exists $layout]} {
    fail "no layout at $layout"
}
if {[catch {
    platform_read_lefs
    platform_read_libs $platform(corner,setup)
    if {[file extension $layout] eq ".def"} {
        read_def $layout
    } else {
        read_db $layout
    }
} message]} {
    fail "cannot read $layout: $message"
}
set block [ord::get_db_block]

array set inverting {}
proc is_inverter {master} {
    global inverting
    set master_name [$master getName]
    if {![info exists inverting($master_name)]} {
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        set inverting($master_name) [expr {$cell ne "" && [get_property $cell is_inverter]}]
    }
    return $inverting($master_name)
}

# Count the inverters from a net to a flop's scan input or to a port
# The walk passes single-input cells only, as the chain trace does.
proc inversions_to {net target} {
    foreach bterm [$net getBTerms] {
        if {"port:[$bterm getName]" eq $target} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            if {$inst eq $target} {
                return 0
            }
            continue
        }
        set inputs 0
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                incr inputs
            } elseif {[$term isOutputSignal]} {
                set output $term
            }
        }
        if {$inputs != 1 || $output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set found [inversions_to [$output getNet] $target]
        if {$found >= 0} {
            return [expr {$found + [is_inverter [$inst getMaster]]}]
        }
    }
    return -1
}

# Trace the chains as the flow stitched them
set chain_list [scan_chains $target(chains)]
set out [open $chains_file w]
set chain 0
foreach item $chain_list {
    lassign $item order end
    if {$end ne "scan_out\[$chain\]"} {
        close $out
        fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
    }
    if {[llength $order] == 0} {
        close $out
        fail "chain $chain holds no flop"
    }

    # Add up the inversions, one for each flop because the chain runs from QN
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    foreach stop [concat $order [list "port:$end"]] {
        set found [inversions_to $net $stop]
        if {$found < 0} {
            close $out
            fail "chain $chain is broken before [expr {[string match port:* $stop] ? $stop : [plain_name $stop]}]"
        }
        incr inversions $found
        if {[string match port:* $stop]} {
            break
        }
        incr inversions
        set net [[$stop findITerm QN] getNet]
    }
    puts $out "chain $chain flops [llength $order] inversions $inversions end $end"
    puts "$name: chain $chain has [llength $order] flops and $inversions inversions to $end"
    incr chain
}
close $out

# Write the netlist for simulation
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    write_verilog $::env(NETLIST)
    puts "$name: netlist in $::env(NETLIST)"
}
