# mlsd timing ECO on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/modes.tcl

set build $platform(root)/build/mlsd
if {[info exists ::env(BUILD)]} {
    set build [file normalize $::env(BUILD)]
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set reports $build/reports
file mkdir $reports

# Read the routed layout in both modes at the slow and fast corners
platform_read_lefs
read_corner_libs {SS FF}
read_db $build/6_route.odb
source $platform(rc_tcl)
set_dont_use $platform(dont_use)
define_mode_scenes {SS FF}

set hook $platform(root)/tools/hooks/eco.tcl
if {[file exists $hook]} {
    source $hook
}

set block [ord::get_db_block]

# Extract the routed wires and annotate every scene
# The kit has one set of extraction rules, so the same SPEF serves all.
proc annotate_corners {spef} {
    global platform
    extract_parasitics -ext_model_file $platform(rcx_rules)
    write_spef $spef
    read_spef $spef
}

# Hold is mended up to a margin, because a top that times the block flat
# reads its hold 4 to 6 ps worse than the block alone.
set hold_target 15.0

proc report_violations {label} {
    global hold_target
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    set fanouts [sta::max_fanout_violation_count]
    puts [format "eco: %s, worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, %d slew, %d load, %d fanout violations" \
        $label $setup [total_negative_slack -max] $hold $slews $loads $fanouts]
    return [expr {($setup < 0) + ($hold < $hold_target) + $slews + $loads + $fanouts}]
}

# Find the signal ports whose net reaches a cell other than a buffer
# Sign-off wants a buffer or pad at every port. buffer_ports gives each port
# one at placement, but a later repair may take it out, as the routing
# stage's did on rst_n in run r28.
proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare $bterm
                break
            }
        }
    }
    return $bare
}

set spef $build/7_eco_routed.spef
annotate_corners $spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/7_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/7_eco_hold_before.rpt
set faults [report_violations "as routed"]
set bare [bare_ports]
puts "eco: [llength $bare] signal ports without a buffer [lmap bterm $bare {$bterm getName}]"
incr faults [llength $bare]

if {$faults == 0} {
    puts "eco: nothing to fix, the routed layout is copied through"
    write_db $build/7_eco.odb
    write_def $build/7_eco.def
    exit
}

# Note each cell's master and each net's pins before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Repair on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use $platform(hold_cells)
repair_timing -hold -hold_margin [expr {$hold_target + 3}]
set_dont_use $platform(hold_cells)

# Put a buffer back between each bare port and its logic, next to its pin
set port_buffer BUFx2_ASAP7_75t_R
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm $bare {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    # A port that takes no buffer, such as one on a net kept from repairs,
    # is reported here and stops the stage below
    if {[catch {insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net} message]} {
        puts "eco: no buffer went on [$bterm getName]: $message"
    }
}
if {[llength [bare_ports]] > 0} {
    error "eco: ports still without a buffer: [lmap bterm [bare_ports] {$bterm getName}]"
}

# Find the new and resized cells
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    }
}
puts "eco: [llength $touched] cells new or resized"

# Legalize the touched cells alone
# Every other cell is locked meanwhile, so that only the touched ones move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Drop the wires of every net on a touched cell or with other pins, such as
# the nets joined where a buffer was removed, then route them again
set touched_names [dict create]
foreach inst $touched {
    dict set touched_names [$inst getName] 1
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set pins [net_pins $net]
    set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched_names [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets unrouted"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
set drc_report $reports/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Write the layout before extraction, which drops the router's patches
write_db $build/7_eco.odb
write_def $build/7_eco.def

# Check the result on the new wires
annotate_corners $spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/7_eco_hold.rpt
report_violations "after the ECO"
