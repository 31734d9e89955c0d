# Power of the layout at one corner, for the top's budget
#
# The activity is the one that sign-off's power check took from the bench's
# workload run (activity/activity.tcl in the sign-off run's folder), and the
# parasitics are those of the hand-off views. The SRAMs' fixed power of the
# specification (MACRO_MW) is added to what their Liberty gives, as sign-off
# adds it. Run at SS, the figure is compared with sign-off's power_mw.

set root [file dirname [file dirname [file normalize [info script]]]]
set script report_power

proc fail {message} {
    global script
    puts "$script: FAIL $message"
    exit 1
}

proc setting {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "no $variable given"
    }
    return $::env($variable)
}

# Take the settings after the platform, which uses some of the same names
if {[catch {source $root/flow/platform.tcl} message]} {
    fail "cannot read the platform: $message"
}
set layout [setting LAYOUT]
set corner [setting CORNER]
set spef [setting SPEF]
set activity [setting ACTIVITY]
set macro_mw [setting MACRO_MW]
foreach file [list $layout $spef $activity] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

if {[catch {
    platform_read_lefs
    platform_read_libs $corner
    read_def $layout
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $root/constraints/mlsd_func.sdc
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    set_load 0.010 [all_outputs]
    namespace eval ::so {}
    source $activity
} message]} {
    fail "cannot read the design: $message"
}
puts "$script: $layout at $corner, activity $activity"

# The groups of the power report, then the sum over every instance
report_power -digits 5
set macros 0.0
set leakage 0.0
set total 0.0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak all
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        set macros [expr {$macros + $all}]
    }
    set leakage [expr {$leakage + $leak}]
    set total [expr {$total + $all}]
}
set liberty_mw [expr {1000.0 * $total}]
puts [format "%s: %s, %.2f mW from Liberty (SRAMs %.2f, leakage %.2f), %.2f mW of fixed SRAM power, %.2f mW in all" \
    $script $corner $liberty_mw [expr {1000 * $macros}] [expr {1000 * $leakage}] $macro_mw [expr {$liberty_mw + $macro_mw}]]
puts [format "%s: PASS %.2f mW at %s" $script [expr {$liberty_mw + $macro_mw}] $corner]
