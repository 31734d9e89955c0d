# Scan swap and stitch

# Strip the escapes that the netlist puts into instance names
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Swap every plain flop for its scan twin, with SE on the scan enable
# The twin takes the flop's name and nets, so that the netlist still matches
# the RTL register by register. SI stays open until the chains are stitched.
proc scan_swap {enable_port exclude_patterns} {
    global platform
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> cell vt]} {
            continue
        }
        if {![string match DFF* $cell] && ![string match ASYNC* $cell]} {
            continue
        }
        set name [$inst getName]
        if {[name_matches [plain_name $inst] $exclude_patterns]} {
            lappend kept [plain_name $inst]
            continue
        }
        if {![info exists platform(scan_twin,$cell)]} {
            error "scan: [plain_name $inst] is a $cell, which has no scan twin"
        }
        set twin [$db findMaster $platform(scan_twin,$cell)_ASAP7_75t_$vt]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] kept out: [join $kept {, }]"
    return $kept
}

# Follow an input pin back to its port, through clock gates, buffers and
# inverters
proc source_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        set clock_input [[$driver getInst] findITerm CLK]
        if {$clock_input ne "NULL"} {
            set iterm $clock_input
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
}

# Collect the scan flops of each clock port
proc scan_flops_by_clock {} {
    set block [ord::get_db_block]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        dict lappend flops [source_port [$inst findITerm CLK]] $inst
    }
    return $flops
}

# Order flops up one half of their strip and down the other
proc serpentine {flops} {
    set by_x {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend by_x [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    set order {}
    foreach item [concat $up $down] {
        lappend order [lindex $item 2]
    }
    return $order
}

# Tell whether a flop takes data from another clock domain
proc crossing_receiver {inst} {
    set own [source_port [$inst findITerm CLK]]
    set data [sta::db_to_sta_pin [$inst findITerm D]]
    foreach start [get_fanin -to $data -startpoints_only -only_cells] {
        if {[get_full_name $start] eq ""} {
            continue
        }
        set clock [[sta::sta_to_db_inst $start] findITerm CLK]
        if {$clock ne "NULL" && [source_port $clock] ne $own} {
            return 1
        }
    }
    return 0
}

# Stitch the chains by location
# The clk flops are cut into strips of equal count across the core, one
# chain each, and chain order runs up one half of a strip and down the other.
# A chain never ends on a synchronizer's first stage, because its scan output
# would then be timed from a crossing.
proc scan_stitch {chain_count ring_chain} {
    set block [ord::get_db_block]
    set flops [scan_flops_by_clock]
    set core_flops {}
    foreach inst [dict get $flops clk] {
        lassign [$inst getLocation] x y
        lappend core_flops [list $x $inst]
    }
    set core_flops [lsort -integer -index 0 $core_flops]
    set core_chains [expr {$chain_count - 1}]
    set total [llength $core_flops]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set last [expr {($chain + 1) * $total / $core_chains - 1}]
        set strip {}
        foreach item [lrange $core_flops $first $last] {
            lappend strip [lindex $item 1]
        }
        lappend chains [serpentine $strip]
    }
    lappend chains [serpentine [dict get $flops ring_clk]]
    set others [dict remove $flops clk ring_clk]
    if {[dict size $others] > 0} {
        error "scan: flops on clocks other than clk and ring_clk: [dict keys $others]"
    }

    set chain 0
    foreach order $chains {
        # Move the last flop that is no crossing receiver to the end
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![crossing_receiver [lindex $order $index]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan: chain $chain holds only synchronizer stages"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
                $output connect $net
            }
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        remove_tie_net $old_net
        puts "scan: chain $chain has [llength $order] flops, from [plain_name [lindex $order 0]] to [plain_name [lindex $order end]]"
        incr chain
    }
}

# Remove a tie cell whose net lost its last load
proc remove_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Follow each chain from its scan input to its scan output
# Returns, for each chain, the flops in order and the port it ends on.
proc scan_chains {chain_count} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set order {}
        set end ""
        while {$net ne "NULL" && [llength $order] < 100000} {
            set next [scan_next $net]
            if {[llength $next] != 1} {
                set end "$next"
                break
            }
            set next [lindex $next 0]
            if {[string match port:* $next]} {
                set end [string range $next 5 end]
                break
            }
            lappend order $next
            set net [[$next findITerm QN] getNet]
        }
        lappend chains [list $order $end]
    }
    return $chains
}

# Find what a scan net feeds: SI pins and ports, behind buffers and inverters
proc scan_next {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found port:[$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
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
        if {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL"} {
            lappend found {*}[scan_next [$output getNet]]
        }
    }
    return $found
}
