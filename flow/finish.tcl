# mlsd finish

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set build $platform(root)/build/mlsd
if {[info exists ::env(BUILD)]} {
    set build [file normalize $::env(BUILD)]
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set reports $build/reports
file mkdir $reports

# Read the layout
platform_read_lefs
platform_read_libs SS
read_db $build/7_eco.odb
source $platform(rc_tcl)

set hook $platform(root)/tools/hooks/finish.tcl
if {[file exists $hook]} {
    source $hook
}

set block [ord::get_db_block]

# Fill every row
# Each threshold flavour needs fillers of its own, because the filler must
# match the implant of the cells beside it.
set fill_cells {}
foreach cell $platform(fill_cells) {
    foreach vt $platform(vts) {
        set name [regsub {_L$} $cell _$platform(vt_tag,$vt)]
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend fill_cells $name
        }
    }
}
filler_placement $fill_cells
global_connect

# Check that no gap is left in any row
# Every site of a row must lie under a cell once the fillers are in.
set spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set inst_box [$inst getBBox]
    dict lappend spans [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set reach [$box xMin]
    set row_spans {}
    if {[dict exists $spans [$box yMin]]} {
        set row_spans [lsort -integer -index 0 [dict get $spans [$box yMin]]]
    }
    foreach span $row_spans {
        lassign $span low high
        if {$high <= [$box xMin] || $low >= [$box xMax]} {
            continue
        }
        if {$low > $reach} {
            incr gaps
        }
        set reach [expr {max($reach, $high)}]
    }
    if {$reach < [$box xMax]} {
        incr gaps
    }
}
puts "finish: $gaps gaps left in the rows"
if {$gaps > 0} {
    error "finish: $gaps gaps left in the rows"
}

# Check the placement and the supply
check_placement -verbose
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "finish: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# Run the checks that the hook gives
if {[llength [info procs finish_checks]] > 0} {
    finish_checks
}

# Count the markers of the router's checker
set drc_report $reports/8_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers 0
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "finish: $markers markers from the router's checker, listed in $drc_report"

# Count the cells and their area
# Fillers and taps are left out of the count and the area.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set fill 0
set slvt 0
set hold_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getName] in $fill_cells} {
        incr fill
        continue
    }
    if {[$master getName] eq $platform(tap_cell)} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "finish: %d cells (%d SLVT, %.1f%%, %d hold buffers) and %d fillers" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] $hold_cells $fill]
puts [format "finish: %.1f um2 of cells, %.1f um2 of macros, %.1f um2 of core, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}]]
set summary [open $reports/8_final_summary.txt w]
puts $summary [format "cells %d\nslvt_share %.4f\nhold_buffers %d\ncell_area_um2 %.1f\nutilization %.3f\nrouter_markers %d" \
    $cells [expr {double($slvt) / $cells}] $hold_cells $cell_area $utilization $markers]
close $summary

# Write the layout and the netlist
# Fillers and taps have no function, so the netlist leaves them out.
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells [concat $fill_cells $platform(tap_cell)] $build/8_final.v
