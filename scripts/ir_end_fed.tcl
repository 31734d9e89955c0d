# Static drop with the M7 straps fed at their ends

set root [file dirname [file dirname [file normalize [info script]]]]
set name ir_end_fed

proc fail {message} {
    global name
    puts "$name: FAIL $message"
    exit 1
}

proc setting {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

if {[catch {source $root/flow/platform.tcl} message]} {
    fail "cannot read the platform: $message"
}

set layout [file normalize [setting LAYOUT $root/build/mlsd/8_final.odb]]
set supply_corner [setting CORNER TT]
set limits_file [setting LIMITS $root/signoff/mlsd.limits.toml]
set activity_file [setting ACTIVITY ""]
set activity_scope [setting ACTIVITY_SCOPE mlsd_tb/dut]
set spef [setting SPEF ""]
set work [file normalize [setting WORK $root/build/checks/ir_end_fed]]
file mkdir $work

# Take the supply of the corner
set supply_volts [dict create SS 0.63 TT 0.70]
if {![dict exists $supply_volts $supply_corner]} {
    fail "corner $supply_corner has no supply here, SS or TT expected"
}
set volts [dict get $supply_volts $supply_corner]
puts "$name: $layout at $supply_corner, $volts V"

# Read the macro powers of the limits
if {![file exists $limits_file]} {
    fail "no limits at $limits_file"
}
set channel [open $limits_file]
set section ""
set macro_mw [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "power" && [regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $line -> macro value]} {
        dict set macro_mw $macro $value
    }
}
close $channel
if {[dict size $macro_mw] == 0} {
    fail "no macro_mw under \[power\] in $limits_file"
}

# Read the layout
if {![file exists $layout]} {
    fail "no layout at $layout"
}
if {[catch {
    platform_read_lefs
    platform_read_libs $supply_corner
    if {[file extension $layout] eq ".def"} {
        read_def $layout
    } else {
        read_db $layout
    }
    source $platform(rc_tcl)
    read_sdc $root/constraints/mlsd_func.sdc
} message]} {
    fail "cannot read the design: $message"
}
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Set the activity
if {$activity_file eq ""} {
    set_power_activity -input -activity 0.1
    puts "$name: rough power from an input activity of 0.1, without the workload"
} elseif {[file extension $activity_file] eq ".saif"} {
    read_saif -scope $activity_scope $activity_file
    puts "$name: activity from $activity_file"
} else {
    read_vcd -scope $activity_scope $activity_file
    puts "$name: activity from $activity_file"
}

set scene [sta::cmd_scene]
set design_power [lindex [sta::design_power $scene] 3]
puts [format "$name: cell and macro power %.2f mW from Liberty" [expr {1e3 * $design_power}]]

# Add the macro powers of the limits
set block [ord::get_db_block]
set added 0.0
set macros 0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $macro_mw $master_name]} {
        fail "the limits give no power for $master_name"
    }
    set own [lindex [sta::instance_power $cell $scene] 3]
    set extra [expr {1e-3 * [dict get $macro_mw $master_name]}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $extra}]
    set added [expr {$added + $extra}]
    incr macros
}
if {$macros == 0} {
    fail "no macro in $layout"
}
puts [format "$name: %.2f mW added over %d macros, %.2f mW in all" [expr {1e3 * $added}] $macros \
    [expr {1e3 * ($design_power + $added)}]]

# Feed each rail only at the ends of its M7 straps
# A strap is one column of M7 boxes, which run the full height of the die.
proc strap_ends {net_name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set columns [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set key [list [$box xMin] [$box xMax]]
            if {[dict exists $columns $key]} {
                lassign [dict get $columns $key] low high
                dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
            } else {
                dict set columns $key [list [$box yMin] [$box yMax]]
            }
        }
    }
    set ends {}
    dict for {key span} $columns {
        lassign $key x0 x1
        lassign $span y0 y1
        set width [expr {$x1 - $x0}]
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set size [expr {double($width) / $dbu}]
        lappend ends [list $x [expr {($y0 + $width / 2.0) / $dbu}] $size]
        lappend ends [list $x [expr {($y1 - $width / 2.0) / $dbu}] $size]
    }
    return $ends
}

set die [$block getDieArea]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    set ends [strap_ends $net_name]
    if {[llength $ends] == 0} {
        fail "$net_name has no M7 strap"
    }
    set rail_volts [expr {$net_name eq "VDD" ? $volts : 0.0}]
    set source_file $work/$net_name.vsrc
    set channel [open $source_file w]
    foreach end $ends {
        lassign $end x y size
        puts $channel [format "%.4f, %.4f, %.4f, %.3f" $x $y $size $rail_volts]
    }
    close $channel
    puts "$name: $net_name fed at [llength $ends] strap ends ([expr {[llength $ends] / 2}] straps)"

    # Solve and take the worst pin voltage
    set_pdnsim_net_voltage -net $net_name -voltage $rail_volts
    set voltage_file $work/$net_name.voltage.csv
    file delete $voltage_file
    if {[catch {analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file} message]} {
        fail "the grid analysis of $net_name failed: $message"
    }
    if {![file exists $voltage_file]} {
        fail "the grid analysis of $net_name wrote no voltages"
    }
    set channel [open $voltage_file]
    set worst 0.0
    set worst_place ""
    set pins 0
    foreach line [split [read $channel] \n] {
        set fields [split [string map {" " ""} $line] ,]
        if {[llength $fields] < 3 || ![string is double -strict [lindex $fields end]]} {
            continue
        }
        set voltage [lindex $fields end]
        set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set worst_place [lrange $fields 0 end-1]
        }
        incr pins
    }
    close $channel
    if {$pins == 0} {
        fail "no pin voltage in $voltage_file"
    }
    set worst_drop($net_name) $worst
    puts [format "$name: %s worst drop %.2f mV, %.2f%% of %.2f V (%s), at %s over %d pins" $net_name \
        [expr {1e3 * $worst}] [expr {100 * $worst / $volts}] $volts $supply_corner [join $worst_place {, }] $pins]
}

puts [format "$name: PASS information for the top: worst drop VDD %.2f%%, VSS %.2f%% of %.2f V at %s, straps fed at their ends only" \
    [expr {100 * $worst_drop(VDD) / $volts}] [expr {100 * $worst_drop(VSS) / $volts}] $volts $supply_corner]
