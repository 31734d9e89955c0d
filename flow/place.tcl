# mlsd placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/targets.tcl
source $flow_dir/scan.tcl

set build $platform(root)/build/mlsd
if {[info exists ::env(BUILD)]} {
    set build [file normalize $::env(BUILD)]
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set reports $build/reports
file mkdir $reports

# Read the floorplan
platform_read_lefs
platform_read_libs $platform(corner,setup)
read_db $build/3_pdn.odb
source $platform(rc_tcl)
set_dont_use $platform(dont_use)

# Keep SLVT for timing repair after the clock tree
set_dont_use *_ASAP7_75t_SL

# Read the constraints
# Stop on a name that matches nothing, because the timer only warns and drops
# the constraint.
set sdc_file $platform(root)/constraints/mlsd_func.sdc
tee -variable sdc_log "read_sdc $sdc_file"
set unmatched [regexp -all -line {^.*(not found|does nothing|is dropped).*$} $sdc_log]
if {$unmatched > 0} {
    error "place: $unmatched constraints match nothing"
}

set hook $platform(root)/tools/hooks/place.tcl
if {[file exists $hook]} {
    source $hook
}

set block [ord::get_db_block]

# Global placement
# Spread cells where the router's estimate is crowded, at the outline's
# density target (its targets file gives the reasons).
set place_density $target(place_density)
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains
scan_stitch $target(chains) $target(ring_chain)

# Stop on unconstrained endpoints
# Leave out the scan outputs and the first scan input of each chain, because
# the functional constraints leave the scan ports to the shift mode.
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_log \n] {
    set endpoint [string trim $line]
    if {[string match "  *" $line] && ![string match */SI $endpoint] && ![string match scan_out* $endpoint]} {
        lappend unconstrained $endpoint
    }
}
if {[llength $unconstrained] > 0} {
    error "place: [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# Repair slew, load and fanout
# Free scan_en for the repair, because a port under case analysis keeps its
# whole fan-out on one net, and the scan enable reaches every flop.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose

# Connect the new cells to the supply and check it
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report timing at SS in the functional mode
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $reports/4_place_setup.rpt
set worst [worst_slack -max]
set wns [expr {min($worst, 0)}]
set tns [total_negative_slack -max]
set verdict [expr {$wns >= $target(place_wns_ps) ? "met" : "missed"}]
puts [format "place: worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps, target %d ps %s" \
    $worst $wns $tns $target(place_wns_ps) $verdict]
puts "place: worst paths in $reports/4_place_setup.rpt"

# Report size
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "place: %d cells, %.1f um2 of cells, %.1f um2 of macros, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100 * $utilization}]]
set summary [open $reports/4_place_summary.txt w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\ncells %d\ncell_area_um2 %.1f\nutilization %.3f" \
    $wns $tns $cells $cell_area $utilization]
close $summary

write_db $build/4_place.odb
write_def $build/4_place.def
