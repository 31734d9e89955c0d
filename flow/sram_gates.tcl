# mlsd SRAM clock gates: functional ECO on release 1.1's routed layout
#
# Takes the nine SRAM clock gates of the patched netlist into the routed
# database of the base level. Each gate takes the place of the last buffer
# of its SRAM's balanced branch, in front of the pin field; the branch is
# sized again so that the SRAM's arrival stays at the mean arrival of its
# registers, with the gate's delay in it. Only the changed nets are routed
# again. Every other cell keeps its master and place.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/modes.tcl
source $platform(root)/scripts/sram_gate_rules.tcl

set build $platform(root)/build/mlsd_eco
if {[info exists ::env(BUILD)]} {
    set build [file normalize $::env(BUILD)]
}
set base_build $platform(root)/build/mlsd
if {[info exists ::env(BASE_BUILD)]} {
    set base_build [file normalize $::env(BASE_BUILD)]
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set reports $build/reports
file mkdir $reports

proc fail {message} {
    puts "gates: FAIL $message"
    exit 1
}

# Read the routed layout of the base level in both modes at SS and FF
platform_read_lefs
read_corner_libs {SS FF}
read_db $base_build/8_final.odb
source $platform(rc_tcl)
set_dont_use $platform(dont_use)
define_mode_scenes {SS FF}

set hook $platform(root)/tools/hooks/eco.tcl
if {[file exists $hook]} {
    source $hook
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $platform(min_routing_layer)-$platform(max_routing_layer) \
    -clock $platform(min_clock_routing_layer)-$platform(max_routing_layer)

# Take the gates from the patched netlist
# Each gate must sit in an SRAM wrapper, take the SRAM's ce_in net as its
# enable and drive the SRAM's clock pin, with its test enable on a tie-low
# cell's net. Anything else in the netlist stops the stage.
set channel [open $build/1_synth.v]
set netlist [read $channel]
close $channel

proc pin_nets {text} {
    set nets [dict create]
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $text] {
        dict set nets $pin $net
    }
    return $nets
}

set tie_nets {}
foreach {all master text} [regexp -all -inline {\n\s*(TIELO\w+)\s+\S+\s+\(([^;]*)\);} $netlist] {
    lappend tie_nets [dict get [pin_nets $text] L]
}
set sram_pins [dict create]
foreach {all master wrapper text} [regexp -all -inline {\n\s*(fakeram\w+)\s+\\(\S+)\.memory\s+\(([^;]*)\);} $netlist] {
    dict set sram_pins $wrapper [pin_nets $text]
}
set gates {}
foreach {all master wrapper text} [regexp -all -inline {\n\s*(ICG\w+)\s+\\(\S+)\.sram_gate\s+\(([^;]*)\);} $netlist] {
    set pins [pin_nets $text]
    if {![dict exists $sram_pins $wrapper]} {
        fail "the netlist's gate $wrapper.sram_gate is in no SRAM wrapper"
    }
    set sram [dict get $sram_pins $wrapper]
    if {[dict get $pins ENA] ne [dict get $sram ce_in]} {
        fail "the netlist's gate $wrapper.sram_gate takes [dict get $pins ENA], the SRAM's ce_in is [dict get $sram ce_in]"
    }
    if {[dict get $pins GCLK] ne [dict get $sram clk]} {
        fail "the netlist's gate $wrapper.sram_gate does not drive the SRAM's clock pin"
    }
    if {[dict get $pins CLK] ne "clk"} {
        fail "the netlist's gate $wrapper.sram_gate is not on clk"
    }
    if {[dict get $pins SE] ni $tie_nets} {
        fail "the netlist's gate $wrapper.sram_gate has its test enable on [dict get $pins SE], no tie-low net"
    }
    lappend gates $wrapper
}
set gates [lsort $gates]
if {[llength $gates] != [dict size $sram_pins] || [llength $gates] == 0} {
    fail "the netlist has [llength $gates] SRAM clock gates for [dict size $sram_pins] SRAMs"
}
puts "gates: [llength $gates] SRAM clock gates in the patched netlist, each on its SRAM's chip enable"

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Time the layout as the clock-tree stage did: placement estimates, SS
# The branches of release 1.1 were balanced on these estimates.
set ::clock_tree_built 1
estimate_parasitics -placement

# The registers of each SRAM and their mean arrival, as in the clock-tree stage
set flops [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set flops [get_full_name $cell] $pin
    }
}

proc sram_registers {sram_name} {
    global flops
    set cell [get_cells $sram_name]
    set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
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

proc sram_arrival {sram_name} {
    estimate_parasitics -placement
    return [get_property [get_pins $sram_name/clk] arrival_max_rise]
}

proc sram_slew {sram_name} {
    return [get_property [get_pins $sram_name/clk] slew_max_rise]
}

# The sharpest edge the SRAM pin must match: the slowest edge at a register
set register_slew 0.0
foreach pin [dict values $flops] {
    set register_slew [expr {max($register_slew, [get_property $pin slew_max_rise])}]
}
puts [format "gates: the slowest clock edge at a register is %.1f ps at SS" $register_slew]

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set fill_masters {}
foreach cell $platform(fill_cells) {
    foreach vt $platform(vts) {
        lappend fill_masters [regsub {_L$} $cell _$platform(vt_tag,$vt)]
    }
}
proc is_fill {inst} {
    global fill_masters
    return [expr {[[$inst getMaster] getName] in $fill_masters}]
}

# Start the incremental route on the layout as it stands, without fill
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

# Each SRAM before the change
set plans {}
foreach wrapper $gates {
    set sram_name $wrapper.memory
    set sram [$block findInst [db_name $sram_name]]
    if {$sram eq "NULL"} {
        fail "the layout has no SRAM $sram_name"
    }
    set clock_net [[$sram findITerm clk] getNet]
    set last [sram_rules_driver $clock_net]
    if {$last eq "NULL" || ![string match sram_clock_buffer_* [[$last getInst] getName]]} {
        fail "$sram_name/clk is not driven by a branch buffer"
    }
    # The branch, from the tap to the last buffer
    set branch [list [$last getInst]]
    set net [[[$last getInst] findITerm A] getNet]
    while {1} {
        set driver [sram_rules_driver $net]
        if {$driver eq "NULL" || ![string match sram_clock_buffer_* [[$driver getInst] getName]]} {
            break
        }
        set branch [linsert $branch 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    # The clock-tree stage kept the branches from repairs; free them for the change
    foreach buffer $branch {
        $buffer setDoNotTouch 0
        [[$buffer findITerm Y] getNet] setDoNotTouch 0
    }
    set registers [sram_registers $sram_name]
    set target [mean_of_arrivals $registers]
    set arrival [sram_arrival $sram_name]
    lappend plans [list $wrapper $sram $branch $target $arrival [llength $registers]]
    puts [format "gates: %s before, %d branch buffers (%s), clock %.1f ps against %.1f ps of its %d registers" \
        $sram_name [llength $branch] [join [lmap b $branch {[$b getMaster] getName}] {, }] \
        $arrival $target [llength $registers]]
}

# Put each gate in place of the last buffer
set icg_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L \
    ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set first_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tie_master [$db findMaster [lindex $platform(tie_lo) 0]]

set new_insts {}
set removed {}
set index 0
foreach plan $plans {
    lassign $plan wrapper sram branch target arrival count
    set last [lindex $branch end]
    set feed [[$last findITerm A] getNet]
    set clock_net [[$last findITerm Y] getNet]
    set enable_net [[$sram findITerm ce_in] getNet]
    set location [$last getLocation]
    set orient [$last getOrient]
    lappend removed [$last getName]
    odb::dbInst_destroy $last

    set gate [odb::dbInst_create $block [$db findMaster ICGx4_ASAP7_75t_L] [db_name $wrapper.sram_gate]]
    [$gate findITerm CLK] connect $feed
    [$gate findITerm GCLK] connect $clock_net
    [$gate findITerm ENA] connect $enable_net
    $gate setLocation {*}$location
    $gate setOrient $orient
    $gate setPlacementStatus PLACED

    set tie [odb::dbInst_create $block $tie_master sram_gate_tie_$index]
    set tie_net [odb::dbNet_create $block sram_gate_low_$index]
    [$tie findITerm [lindex $platform(tie_lo) 1]] connect $tie_net
    [$gate findITerm SE] connect $tie_net
    $tie setLocation [expr {[lindex $location 0] - [$tie_master getWidth]}] [lindex $location 1]
    $tie setOrient $orient
    $tie setPlacementStatus PLACED

    lappend new_insts $gate $tie
    incr index
}
global_connect

# Legalize the new and changed cells alone
# Every other cell is locked meanwhile, so that only these move.
proc legalize {movable} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize $new_insts

# Size each branch again
# The gate's drive and the first buffer's set the branch's delay, as the
# clock-tree stage trimmed it; every choice must give the SRAM pin an edge
# no slower than the slowest at a register. The first round sizes the cells
# where they stand, unlegalized. The second sizes them again where the
# legalizer put them, among the sizes that fit the place taken, so that the
# cells need not move again.
proc master_width {name} {
    global db
    return [[$db findMaster $name] getWidth]
}

set tolerance 3.0
proc size_branch {plan fit {slvt 0}} {
    global block db icg_cells first_cells register_slew tolerance
    lassign $plan wrapper sram branch target before_arrival count
    set sram_name $wrapper.memory
    set gate [$block findInst [db_name $wrapper.sram_gate]]
    set gate_cells $icg_cells
    set first "NULL"
    set firsts [list {}]
    if {[llength $branch] > 1} {
        set first [lindex $branch 0]
        set firsts $first_cells
    }
    if {$fit} {
        set width [[$gate getMaster] getWidth]
        set gate_cells [lmap cell $icg_cells {expr {[master_width $cell] <= $width ? $cell : [continue]}}]
        if {$first ne "NULL"} {
            set width [[$first getMaster] getWidth]
            set firsts [lmap cell $first_cells {expr {[master_width $cell] <= $width ? $cell : [continue]}}]
        }
    }
    if {$slvt} {
        set gate_cells [concat $gate_cells [lmap cell $gate_cells {regsub {_L$} $cell _SL}]]
    }
    set best {}
    foreach first_cell $firsts {
        if {$first ne "NULL"} {
            $first swapMaster [$db findMaster $first_cell]
        }
        foreach icg_cell $gate_cells {
            $gate swapMaster [$db findMaster $icg_cell]
            set arrival [sram_arrival $sram_name]
            if {[sram_slew $sram_name] > $register_slew} {
                continue
            }
            set error [expr {abs($arrival - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $first_cell $icg_cell]
            }
        }
    }
    # Where no LVT gate comes within the tolerance of the clock-tree stage,
    # as on a branch of one stage, whose only buffer the gate replaced, the
    # SLVT gates of the same footprints are tried as well
    if {$best ne "" && [lindex $best 0] > $tolerance && !$slvt} {
        return [size_branch $plan $fit 1]
    }
    if {$best eq ""} {
        fail "no size of the gate and branch gives $sram_name/clk an edge as sharp as the registers' ([format %.1f $register_slew] ps)"
    }
    lassign $best error first_cell icg_cell
    if {$first ne "NULL"} {
        $first swapMaster [$db findMaster $first_cell]
    }
    $gate swapMaster [$db findMaster $icg_cell]
}

foreach plan $plans {
    size_branch $plan 0
}
set movable $new_insts
foreach plan $plans {
    foreach buffer [lrange [lindex $plan 2] 0 end-1] {
        lappend movable $buffer
    }
}
legalize $movable
foreach plan $plans {
    size_branch $plan 1
}
estimate_parasitics -placement
foreach plan $plans {
    lassign $plan wrapper sram branch target before_arrival count
    set sram_name $wrapper.memory
    set gate [$block findInst [db_name $wrapper.sram_gate]]
    set cells [lmap b [lrange $branch 0 end-1] {string map {_ASAP7_75t_L {}} [[$b getMaster] getName]}]
    lappend cells [string map {_ASAP7_75t_L {} _ASAP7_75t_SL { SLVT}} [[$gate getMaster] getName]]
    set arrival [get_property [get_pins $sram_name/clk] arrival_max_rise]
    puts [format "gates: %s over %s, clock %.1f ps against %.1f ps (%+.1f ps; %.1f ps before the gate), edge %.1f ps" \
        $sram_name [join $cells {, }] $arrival $target [expr {$arrival - $target}] $before_arrival \
        [sram_slew $sram_name]]
}

# Keep the branches from later repairs, as the clock-tree stage did
foreach plan $plans {
    set gate [$block findInst [db_name [lindex $plan 0].sram_gate]]
    foreach inst [concat [lrange [lindex $plan 2] 0 end-1] $gate] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
# Check the fan-in of every SRAM clock pin
proc check_rules {label} {
    global block
    set faults [sram_gate_faults $block]
    foreach fault $faults {
        puts "gates: FAIL $fault"
    }
    if {[llength $faults] > 0} {
        exit 1
    }
    puts "gates: $label, every SRAM clock pin has buffers and its own gate alone in its fan-in, each gate on its SRAM's chip enable"
}
check_rules "placed"

# Lists of what changed since the base layout
proc changed_cells {} {
    global block before
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set location [$inst getLocation]
        set now [list [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Unroute every net on a changed cell or whose pins changed
proc unroute_changed {} {
    global block pins_before
    set changed_names [dict create]
    foreach inst [changed_cells] {
        dict set changed_names [$inst getName] 1
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [net_pins $net]
        set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_names [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr count
        }
    }
    return $count
}

proc route_changed {label} {
    global reports
    set count [unroute_changed]
    puts "gates: $label, $count nets to route again"
    global_route -end_incremental -congestion_report_file $reports/7_gates_congestion.rpt
    if {[info exists ::env(ROUTE_THREADS)]} {
        set_thread_count $::env(ROUTE_THREADS)
    }
    set drc_report $reports/7_gates_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    if {[info exists ::env(THREADS)]} {
        set_thread_count $::env(THREADS)
    }
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set markers [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    puts "gates: $label, $markers router markers left"
    if {$markers > 0} {
        fail "$markers router markers left, listed in $drc_report"
    }
}
route_changed "routed"

# Time both modes at SS and FF on the extracted wires
proc annotate {} {
    global platform build
    extract_parasitics -ext_model_file $platform(rcx_rules)
    write_spef $build/7_gates.spef
    read_spef $build/7_gates.spef
}

# Hold is mended up to the margin of the timing ECO stage, because a top that
# times the block flat reads its hold 4 to 6 ps worse than the block alone.
set hold_target 15.0
proc report_violations {label} {
    global hold_target
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts [format "gates: %s, worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and %d load violations" \
        $label $setup $hold $slews $loads]
    return [expr {($setup < 0) + ($hold < $hold_target) + $slews + $loads}]
}

proc report_gating {file} {
    # The gating checks of the SRAM gates' enables, at both ends
    set pins [get_pins -quiet */ENA -filter "full_name =~ *sram_gate/ENA"]
    report_checks -path_delay max -through $pins -group_path_count 9 -digits 1 > $file.setup
    report_checks -path_delay min -through $pins -group_path_count 9 -digits 1 > $file.hold
}

annotate
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance} -digits 1 \
    > $reports/7_gates_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance} -digits 1 \
    > $reports/7_gates_hold.rpt
report_gating $reports/7_gates_enables
set faults [report_violations "routed"]

if {$faults > 0} {
    # Repair by new buffers alone: every other cell keeps its master
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set_dont_touch [$inst getName]
        }
    }
    repair_design
    repair_timing -setup -setup_margin 5
    unset_dont_use $platform(hold_cells)
    repair_timing -hold -hold_margin [expr {$hold_target + 3}]
    set_dont_use $platform(hold_cells)
    set added {}
    foreach inst [changed_cells] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    puts "gates: repair added [llength $added] cells"
    legalize $added
    check_rules "repaired"
    route_changed "repaired"
    annotate
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance} -digits 1 \
        > $reports/7_gates_setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance} -digits 1 \
        > $reports/7_gates_hold.rpt
    report_gating $reports/7_gates_enables
    report_violations "repaired"
}

check_placement -verbose
check_rules "routed"

# Count what changed against the base layout
set added 0
set moved 0
set resized 0
foreach inst [changed_cells] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    set location [$inst getLocation]
    if {$x != [lindex $location 0] || $y != [lindex $location 1]} {
        incr moved
    }
}
puts "gates: [llength $removed] buffers removed, $added cells added, $resized resized, $moved moved"

write_db $build/7_eco.odb
write_def $build/7_eco.def
