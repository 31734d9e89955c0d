# Clock tree insertion delay and skew

set root [file dirname [file dirname [file normalize [info script]]]]
set name check_clock_tree

proc setting {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

proc fail {message} {
    global name
    set corner [setting CORNER SS]
    puts "$name: FAIL $corner $message"
    exit 1
}

if {[catch {source $root/flow/platform.tcl} message]} {
    fail "cannot read the platform: $message"
}

# Take the settings after the platform, which uses some of the same names
set corner [setting CORNER SS]
set clock_name [setting CLOCK clk]
set max_insertion [setting MAX_INSERTION_PS 350]
set max_skew [setting MAX_SKEW_PS 80]
set macro_count [setting MACRO_COUNT 9]
set layout [file normalize [setting LAYOUT $root/build/mlsd/5_cts.odb]]
set spef [setting SPEF ""]
if {$corner ni $platform(corners)} {
    fail "corner $corner is none of $platform(corners)"
}
puts "$name: $layout at $corner, $clock_name, insertion at most $max_insertion ps, skew at most $max_skew ps"

# Read the layout and the functional constraints
if {![file exists $layout]} {
    fail "no layout at $layout"
}
if {[catch {
    platform_read_lefs
    platform_read_libs $corner
    if {[file extension $layout] eq ".def"} {
        read_def $layout
    } else {
        read_db $layout
    }
    source $platform(rc_tcl)
    set ::clock_tree_built 1
    read_sdc $root/constraints/mlsd_func.sdc
} message]} {
    fail "cannot read the design: $message"
}

# Time the tree as built, without derates
# The constraints derate for on-chip variation, which would count as skew.
set_propagated_clock [all_clocks]
unset_timing_derate
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "no parasitics at $spef"
    }
    read_spef $spef
    puts "$name: parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "$name: parasitics estimated from placement"
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            puts "$name: note: the layout is routed, give its SPEF for extracted figures"
            break
        }
    }
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    fail "no clock $clock_name in the constraints"
}
set block [ord::get_db_block]
set clock_port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
if {$clock_port eq "NULL"} {
    fail "the clock $clock_name has no port"
}

# Count the buffers and inverters of the tree
# Clock gates pass the walk on to their gated output. Anything else with a
# clock pin is a sink.
array set buffering {}
proc is_buffering {master} {
    global buffering
    set master_name [$master getName]
    if {![info exists buffering($master_name)]} {
        set buffering($master_name) 0
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set buffering($master_name) 1
        }
    }
    return $buffering($master_name)
}

set tree_cells 0
set gates 0
set nets [list [$clock_port getNet]]
set seen [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gated [$inst findITerm GCLK]
        if {$gated ne "NULL"} {
            incr gates
            lappend nets [$gated getNet]
        } elseif {![$master isBlock] && [is_buffering $master]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
puts "$name: $tree_cells buffers and inverters, $gates clock gates between $clock_name and its sinks"
if {$tree_cells == 0} {
    fail "no clock tree: $clock_name reaches its sinks without a buffer"
}

# Collect the register clock pins and the SRAM clock pins
set sinks [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            dict set sinks [get_full_name $pin] $pin
            incr macro_pins
        }
    }
}
puts "$name: [dict size $sinks] sinks, $macro_pins of them SRAM clock pins"
if {$macro_pins != $macro_count} {
    fail "$macro_pins SRAM clock pins found, $macro_count expected"
}

# Measure the late rising arrival at every sink
set scale [expr {[sta::time_ui_sta 1] / 1e-12}]
set latest -1e30
set earliest 1e30
set latest_pin ""
set earliest_pin ""
set unclocked {}
dict for {pin_name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend unclocked $pin_name
        continue
    }
    set arrival [expr {$arrival * $scale}]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $pin_name
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $pin_name
    }
}
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] sinks without a $clock_name arrival: [lrange $unclocked 0 4]"
}
set skew [expr {$latest - $earliest}]
puts "$name: late rising arrivals without derates"
puts [format "$name: %s max arrival %.1f ps at %s" $corner $latest $latest_pin]
puts [format "$name: %s min arrival %.1f ps at %s" $corner $earliest $earliest_pin]
puts [format "$name: %s worst pair %s and %s, skew %.1f ps" $corner $latest_pin $earliest_pin $skew]

# Compare each SRAM with its registers
# The registers are those whose outputs reach the SRAM's inputs and those
# that capture its read data. These lines inform, and the verdict stays on
# insertion and skew.
set flops [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set flops [get_full_name $cell] $pin
    }
}
foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set drivers [dict create]
    foreach pin [get_fanin -flat -startpoints_only -to $inputs] {
        set owner [get_full_name [get_cells -quiet -of_objects $pin]]
        if {[dict exists $flops $owner]} {
            dict set drivers $owner 1
        }
    }
    set captures [dict create]
    foreach pin [get_fanout -flat -endpoints_only -from $outputs] {
        set owner [get_full_name [get_cells -quiet -of_objects $pin]]
        if {[dict exists $flops $owner]} {
            dict set captures $owner 1
        }
    }
    set registers [dict merge $drivers $captures]
    if {[dict size $registers] == 0} {
        fail "SRAM [get_full_name $cell] exchanges data with no register of $clock_name"
    }
    set total 0.0
    dict for {owner unused} $registers {
        set total [expr {$total + [get_property [dict get $flops $owner] arrival_max_rise] * $scale}]
    }
    set mean [expr {$total / [dict size $registers]}]
    set arrival [expr {[get_property [lindex $clock_pins 0] arrival_max_rise] * $scale}]
    puts [format "$name: %s SRAM %s clock %.1f ps, mean of its %d registers %.1f ps (%d drive it, %d capture from it), %+.1f ps" \
        $corner [get_full_name $cell] $arrival [dict size $registers] $mean \
        [dict size $drivers] [dict size $captures] [expr {$arrival - $mean}]]
}

# Judge
set verdict [format "insertion %.1f ps (at most %s), skew %.1f ps (at most %s)" $latest $max_insertion $skew $max_skew]
if {$latest > $max_insertion || $skew > $max_skew} {
    fail $verdict
}
puts "$name: PASS $corner $verdict"
