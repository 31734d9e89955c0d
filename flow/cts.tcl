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
# them well ahead of the flops. They get branches of their own below.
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

# Tune the tree where the hook gives a command for it
if {[llength [info procs cts_after_tree]] > 0} {
    cts_after_tree
}

# Time the tree as built
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc cell_is {master property} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    return [expr {$cell ne "" && [get_property $cell $property]}]
}

# Find the taps of the ungated clk tree
# A branch may start at any pin of a net that clk reaches through buffers
# alone, never through a clock gate. Nets that drive registers are left
# alone, so that no register moves.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[cell_is [$inst getMaster] is_buffer]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {![cell_is [$inst getMaster] is_clock_gate]} {
            set drives_registers 1
        }
    }
    if {$drives_registers || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        lappend taps [list [$net getName] $x $y [get_property $pin arrival_max_rise]]
    }
}
puts "cts: [llength $taps] pins of the ungated clk tree can feed an SRAM branch"

# Find the registers of each SRAM
# They are the clk registers whose outputs reach its inputs and those that
# capture its read data.
set flops [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set flops [get_full_name $cell] $pin
    }
}

proc sram_registers {inst} {
    global flops sram_clock_pin
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input && name != $sram_clock_pin"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set ends [concat [get_fanin -flat -startpoints_only -to $inputs] \
        [get_fanout -flat -endpoints_only -from $outputs]]
    set registers [dict create]
    foreach pin $ends {
        set owner [get_full_name [get_cells -quiet -of_objects $pin]]
        if {[dict exists $flops $owner]} {
            dict set registers $owner [dict get $flops $owner]
        }
    }
    return [dict values $registers]
}

proc mean_of_arrivals {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Keep the points of a branch off the macros
set macro_boxes {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc clear_of_macros {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            set moves [list [list [expr {$x - $x_min}] [expr {$x_min - 2.0}] $y] \
                [list [expr {$x_max - $x}] [expr {$x_max + 2.0}] $y] \
                [list [expr {$y - $y_min}] $x [expr {$y_min - 2.0}]] \
                [list [expr {$y_max - $y}] $x [expr {$y_max + 2.0}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# Build a chain of buffers from a tap to an SRAM clock pin
# The first buffer stands at the tap and the last in front of the pin
# field, with the rest evenly between them. The last is a BUFx12f, so that
# the clock pin of 25 fF sees an edge as sharp as the registers do.
set branch_cell BUFx4_ASAP7_75t_L
set branch_last_cell BUFx12f_ASAP7_75t_L

proc build_branch {index inst tap front stages} {
    global block dbu branch_cell branch_last_cell sram_clock_pin
    lassign $tap tap_net tap_x tap_y
    lassign $front front_x front_y
    set feed [$block findNet $tap_net]
    set buffers {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share 1.0
        set cell $branch_last_cell
        if {$stage < $stages - 1} {
            set share [expr {double($stage) / ($stages - 1)}]
            set cell $branch_cell
        }
        lassign [clear_of_macros [expr {$tap_x + $share * ($front_x - $tap_x)}] \
            [expr {$tap_y + $share * ($front_y - $tap_y)}]] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] sram_clock_buffer_${index}_$stage]
        set net [odb::dbNet_create $block sram_clock_${index}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set feed $net
    }
    [$inst findITerm $sram_clock_pin] connect $feed
    return $buffers
}

proc remove_branch {inst buffers} {
    global sram_clock_pin
    [$inst findITerm $sram_clock_pin] disconnect
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

proc sram_arrival {inst} {
    global sram_clock_pin
    estimate_parasitics -placement
    return [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
}

# Give each SRAM a branch of its own
# The tap and the number of buffers set the delay of a branch. At SS a
# BUFx4 over a span of s um takes about 25 + 0.33 s ps, and the last buffer
# about 42 ps up to the pin. This model picks the first try, and each
# measured arrival corrects it for that SRAM. A buffer more weighs as much
# as 1 ps of error, so that branches start as deep in the tree as they can.
set tolerance 3.0
set branches {}
foreach inst $srams {
    set index [lsearch -exact $srams $inst]
    set name [string map {\\ {}} [$inst getName]]
    set registers [sram_registers $inst]
    if {[llength $registers] == 0} {
        puts "cts: FAIL $name exchanges data with no clk register"
        exit 1
    }
    set target [mean_of_arrivals $registers]
    set pin_box [[$inst findITerm $sram_clock_pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    set inst_box [$inst getBBox]
    if {$pin_x - [$inst_box xMin] < [$inst_box xMax] - $pin_x} {
        set front [list [expr {double([$inst_box xMin]) / $dbu - 6.0}] $pin_y]
    } else {
        set front [list [expr {double([$inst_box xMax]) / $dbu + 6.0}] $pin_y]
    }
    set correction 0.0
    set tried {}
    set best {}
    for {set try 1} {$try <= 6} {incr try} {
        set least inf
        foreach tap $taps {
            lassign $tap tap_net tap_x tap_y tap_arrival
            set length [expr {abs([lindex $front 0] - $tap_x) + abs([lindex $front 1] - $tap_y)}]
            set fewest 1
            if {$length > 10.0} {
                set fewest [expr {1 + int(ceil($length / 30.0))}]
            }
            for {set stages $fewest} {$stages <= $fewest + 5} {incr stages} {
                set delay [expr {42.0 + 0.3 * $length}]
                if {$stages > 1} {
                    set delay [expr {44.5 + ($stages - 1) * 25.0 + 0.33 * $length}]
                }
                set estimate [expr {$tap_arrival + $delay + $correction}]
                set cost [expr {abs($estimate - $target) + $stages}]
                if {$cost < $least && [list $tap $stages] ni $tried} {
                    set least $cost
                    set choice [list $tap $stages $length $estimate]
                }
            }
        }
        lassign $choice tap stages length estimate
        lappend tried [list $tap $stages]
        set buffers [build_branch $index $inst $tap $front $stages]
        set arrival [sram_arrival $inst]
        puts [format "try %d for %s: %d buffers from %s over %.1f um, %.1f ps (model %.1f ps) against %.1f ps" \
            $try $name $stages [lindex $tap 0] $length $arrival $estimate $target]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
            set best [list $arrival $tap $stages]
        }
        if {abs($arrival - $target) <= $tolerance} {
            break
        }
        set correction [expr {$correction + $arrival - $estimate}]
        remove_branch $inst $buffers
        set buffers {}
    }
    if {$buffers eq ""} {
        lassign $best arrival tap stages
        set buffers [build_branch $index $inst $tap $front $stages]
        set arrival [sram_arrival $inst]
    }

    # Trim the delay by the drive of the first and last buffer
    if {abs($arrival - $target) > 1.0} {
        set first [lindex $buffers 0]
        set last [lindex $buffers end]
        set first_cells [list [[$first getMaster] getName]]
        if {[llength $buffers] > 1} {
            set first_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
        }
        set trim [list $arrival [[$first getMaster] getName] [[$last getMaster] getName]]
        foreach first_cell $first_cells {
            foreach last_cell {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
                $first swapMaster [[ord::get_db] findMaster $first_cell]
                $last swapMaster [[ord::get_db] findMaster $last_cell]
                set arrival [sram_arrival $inst]
                if {abs($arrival - $target) < abs([lindex $trim 0] - $target)} {
                    set trim [list $arrival $first_cell $last_cell]
                }
            }
        }
        lassign $trim arrival first_cell last_cell
        $first swapMaster [[ord::get_db] findMaster $first_cell]
        $last swapMaster [[ord::get_db] findMaster $last_cell]
    }
    lappend branches $inst $buffers [lindex $tap 0] [llength $registers] $target
}

# Legalize the branches and keep them from later repairs
detailed_placement
estimate_parasitics -placement
set branch_buffers 0
foreach {inst buffers tap_net count target} $branches {
    foreach buffer $buffers {
        set_dont_touch [$buffer getName]
        set_dont_touch [[[$buffer findITerm Y] getNet] getName]
    }
    incr branch_buffers [llength $buffers]
    set cells [lmap buffer $buffers {string map {_ASAP7_75t_L {}} [[$buffer getMaster] getName]}]
    set arrival [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
    puts [format "cts: %s from %s over %s, clock %.1f ps against %.1f ps, the mean of its %d registers (%+.1f ps)" \
        [string map {\\ {}} [$inst getName]] $tap_net [join $cells {, }] $arrival $target $count \
        [expr {$arrival - $target}]]
}
puts "cts: $branch_buffers buffers on the SRAM branches"

# Check that no clock gate feeds an SRAM
# A gated SRAM clock loses edges while its unit is idle and corrupts the
# memory contents. The walk goes from each SRAM clock pin back to the clk
# port and fails on a clock gate or any other cell that is not a buffer.
set faults 0
foreach inst $srams {
    set name [string map {\\ {}} [$inst getName]]
    set net [[$inst findITerm $sram_clock_pin] getNet]
    set fault ""
    while {$fault eq "" && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver_name [string map {\\ {}} [[$driver getInst] getName]]
        set cell [[$driver getInst] getMaster]
        if {[cell_is $cell is_clock_gate]} {
            set fault "the clock gate $driver_name ([$cell getName]) lies in the fan-in of $name/$sram_clock_pin"
        } elseif {![cell_is $cell is_buffer]} {
            set fault "$driver_name ([$cell getName]), no buffer, lies in the fan-in of $name/$sram_clock_pin"
        } else {
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    if {$fault eq "" && ($net eq "NULL" || [$net getName] ne "clk")} {
        set fault "$name/$sram_clock_pin does not reach the clk port"
    }
    if {$fault ne ""} {
        puts "cts: FAIL $fault"
        incr faults
    }
}
if {$faults > 0} {
    exit 1
}
puts "cts: every SRAM clock pin reaches clk through buffers alone, with no clock gate"

# Delay the ring_clk tree to the clk tree
# In shift mode both clocks come from the tester in step, and scan_en is
# timed against both. The small ring tree would clock its registers about
# 150 ps ahead of the clk registers, and scan_en, launched against ring_clk,
# would then miss hold at every clk flop. Buffers at the ring_clk root bring
# its mean arrival up to that of clk, at every corner alike.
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
