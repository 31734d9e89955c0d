# mlsd clock tree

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

# Read the placement at SS, where the tree is built
platform_read_lefs
read_corner_libs SS
read_db $build/4_place.odb
source $platform(rc_tcl)
set_dont_use $platform(dont_use)

# Estimate clock wires on M5, where the tree is routed, because the kit's
# default of about 51 ohm/um is nearly three times the resistance of M5.
set_wire_rc -clock -layer M5

# Read the constraints with ideal clocks
set sdc_file $platform(root)/constraints/mlsd_func.sdc
read_sdc $sdc_file

set hook $platform(root)/tools/hooks/cts.tcl
if {[file exists $hook]} {
    source $hook
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well ahead of the flops. They are hung on the register tree below.
set sram_clock_pin clk
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm $sram_clock_pin] disconnect
        lappend srams $inst
    }
}
puts "cts: [llength $srams] SRAM clock pins held off the tree"

# Build the trees
# Leaves drive at most 32 flops within 20 um, which keeps the slew at the
# registers near 40 ps at SS with the LVT buffers alone.
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
if {![info exists tree_options]} {
    set tree_options {}
}
set_routing_layers -signal $platform(min_routing_layer)-$platform(max_routing_layer) \
    -clock $platform(min_clock_routing_layer)-$platform(max_routing_layer)
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size 32 -sink_clustering_max_diameter 20 \
    -apply_ndr root_only {*}$tree_options
report_cts -out_file $reports/5_cts_tree.rpt

# Find the leaf buffers of the ungated clk tree with the nets that feed them
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set next_nets {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set drives_flops 0
                foreach load [[$output getNet] getITerms] {
                    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                        set drives_flops 1
                        break
                    }
                }
                if {$drives_flops} {
                    lappend leaves $inst $net
                } else {
                    lappend next_nets [$output getNet]
                }
            }
        }
    }
    set nets $next_nets
}
puts "cts: [expr {[llength $leaves] / 2}] leaf buffers on the ungated clk tree"

# Hang each SRAM on the register tree
# Each SRAM gets a copy of the nearest leaf buffer, fed from the same net and
# placed in front of its pin field, so that it is clocked with the flops
# around it. Its clock pin of 25 fF would slow a shared leaf net.
set sram_buffers {}
foreach inst $srams {
    set pin_box [[$inst findITerm $sram_clock_pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_distance inf
    foreach {leaf feed_net} $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_leaf $leaf
            set best_feed $feed_net
        }
    }
    set index [llength $sram_buffers]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$best_leaf getMaster] sram_clock_buffer_$index]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $best_feed
        }
    }
    [$inst findITerm $sram_clock_pin] connect $net
    set inst_box [$inst getBBox]
    set step [expr {round(6.0 * $dbu)}]
    if {$pin_x - [$inst_box xMin] < [$inst_box xMax] - $pin_x} {
        set buffer_x [expr {[$inst_box xMin] - $step}]
    } else {
        set buffer_x [expr {[$inst_box xMax] + $step}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer
    puts [format "cts: %s on %s, fed beside %s (%.1f um)" [string map {\\ {}} [$inst getName]] [$buffer getName] \
        [$best_leaf getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Tune the tree where the hook gives a command for it
if {[llength [info procs cts_after_tree]] > 0} {
    cts_after_tree
}

# Delay the ring_clk tree to the clk tree
# In shift mode both clocks come from the tester in step, and scan_en is
# timed against both. The small ring tree would clock its registers about
# 150 ps ahead of the clk registers, and scan_en, launched against ring_clk,
# would then miss hold at every clk flop. Buffers at the ring_clk root bring
# its mean arrival up to that of clk, at every corner alike.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

set ring_pin [lindex [[$block findBTerm ring_clk] getBPins] 0]
set ring_box [$ring_pin getBBox]
set ring_x [expr {double([$ring_box xMin] + [$ring_box xMax]) / 2 / $dbu}]
set ring_y [expr {double([$ring_box yMin]) / $dbu - 3.0}]
set ring_stages 0
while {[mean_arrival clk] - [mean_arrival ring_clk] > 15.0 && $ring_stages < 12} {
    insert_buffer -net ring_clk -buffer_cell BUFx4_ASAP7_75t_L -location [list $ring_x $ring_y] \
        -buffer_name ring_clock_delay_$ring_stages -net_name ring_clock_delay_$ring_stages
    estimate_parasitics -placement
    incr ring_stages
}
puts [format "cts: %d buffers at the ring_clk root, mean arrival %.1f ps against %.1f ps of clk at SS" \
    $ring_stages [mean_arrival ring_clk] [mean_arrival clk]]

# Give every input port a buffer of its own
# The placement leaves scan_en, which is under case analysis there, on the
# port net with its loads.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$net getName] in {clk ring_clk}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] \
        [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
        -buffer_name input_[$bterm getName] -net_name input_[$bterm getName]
    puts "cts: [$bterm getName] gets a buffer of its own"
}
detailed_placement

# Time the tree in both modes at SS and FF
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
define_mode_scenes {SS FF}
estimate_parasitics -placement
report_clock_latency > $reports/5_cts_latency_before_repair.rpt
report_clock_skew > $reports/5_cts_skew_before_repair.rpt
puts [format "cts: after the tree, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max] [worst_slack -min]]

# Repair slew and load, then setup
repair_design
repair_timing -setup -setup_margin 20

# Repair hold at SS and FF in both modes
# The kit's hold cells are freed because the SRAM inputs need 50 ps of hold.
unset_dont_use $platform(hold_cells)
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $platform(hold_cells)

# Legalize
detailed_placement
check_placement -verbose

# Connect the new cells to the supply
global_connect

# Report the tree and timing
estimate_parasitics -placement
report_cts -out_file $reports/5_cts_tree.rpt
report_clock_latency > $reports/5_cts_latency.rpt
report_clock_skew > $reports/5_cts_skew.rpt

# Measure the clk arrivals at the flops and the SRAM clock pins
# The late arrival is that of SS and the early one that of FF, derates
# included. Clock gates are not sinks.
set sram_cells [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]
set sram_pins [get_pins -of_objects $sram_cells -filter "name == $sram_clock_pin"]
set sinks [concat [all_registers -clock clk -clock_pins] $sram_pins]
foreach {side corner} {max SS min FF} {
    set low inf
    set high -inf
    foreach pin $sinks {
        set arrival [get_property $pin arrival_${side}_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    set sram_low inf
    set sram_high -inf
    foreach pin $sram_pins {
        set arrival [get_property $pin arrival_${side}_rise]
        set sram_low [expr {min($sram_low, $arrival)}]
        set sram_high [expr {max($sram_high, $arrival)}]
    }
    puts [format "cts: %s clk arrivals %.1f to %.1f ps (skew %.1f ps) at %d sinks, SRAMs %.1f to %.1f ps" \
        $corner $low $high [expr {$high - $low}] [llength $sinks] $sram_low $sram_high]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_hold.rpt
set wns [expr {min([worst_slack -max], 0)}]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "cts: worst setup slack %.1f ps, WNS %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max] $wns $tns $hold]

# Count the cells and the SLVT share
set cells 0
set slvt 0
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts [format "cts: %d cells, %d SLVT (%.1f%%), %d hold buffers" $cells $slvt \
    [expr {100.0 * $slvt / $cells}] $hold_buffers]
set summary [open $reports/5_cts_summary.txt w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\ncells %d\nslvt_share %.4f" \
    $wns $tns $hold $cells [expr {double($slvt) / $cells}]]
close $summary

write_db $build/5_cts.odb
