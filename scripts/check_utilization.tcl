# Utilization check

set root [file dirname [file dirname [file normalize [info script]]]]
set name check_utilization

proc fail {message} {
    global name
    puts "$name: FAIL $message"
    exit 1
}

if {[catch {
    source $root/flow/platform.tcl
    source $root/flow/targets.tcl
} message]} {
    fail "cannot read the flow settings: $message"
}

set layout $root/build/mlsd/8_final.odb
if {[info exists ::env(LAYOUT)]} {
    set layout [file normalize $::env(LAYOUT)]
}

# Take the stage from the file name unless it is given
# A layout before placement is judged on its synthesized area.
set stage placed
if {[regexp {^[23]_} [file tail $layout]]} {
    set stage floorplan
}
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
    set stage $::env(STAGE)
}
if {$stage ni {floorplan placed}} {
    fail "stage $stage is neither floorplan nor placed"
}
puts "$name: $layout at the $stage stage"

# Read the layout
if {![file exists $layout]} {
    fail "no layout at $layout"
}
if {[catch {
    platform_read_lefs
    if {[file extension $layout] eq ".def"} {
        read_def $layout
    } else {
        read_db $layout
    }
} message]} {
    fail "cannot read $layout: $message"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    fail "the core of $layout is empty"
}
puts [format "$name: core %.3f x %.3f um (%.1f um2) in a die of %.3f x %.3f um" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Map each scan flop back to the flop that synthesis chose
set plain_of [dict create]
foreach key [array names platform scan_twin,*] {
    dict set plain_of $platform($key) [lindex [split $key ,] 1]
}

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the areas by kind
# Fillers and decaps are left out, because they only take what is left.
set db [ord::get_db]
set area(cells) 0.0
set area(taps) 0.0
set area(macros) 0.0
set area(synthesized) 0.0
set count(cells) 0
set count(taps) 0
set count(macros) 0
set count(fill) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set inst_area [master_area $master]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$master_name eq $platform(tap_cell) || [$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$master_name in $platform(fill_cells) || [$master getType] eq "CORE_SPACER"} {
        incr count(fill)
        continue
    } else {
        set kind cells
    }
    set area($kind) [expr {$area($kind) + $inst_area}]
    incr count($kind)
    if {$kind eq "taps"} {
        continue
    }
    set synthesized_area $inst_area
    if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> cell vt] && [dict exists $plain_of $cell]} {
        set plain [$db findMaster [dict get $plain_of $cell]_ASAP7_75t_$vt]
        if {$plain eq "NULL"} {
            fail "no plain flop for $master_name"
        }
        set synthesized_area [master_area $plain]
    }
    set area(synthesized) [expr {$area(synthesized) + $synthesized_area}]
}
if {$count(cells) == 0} {
    fail "no standard cell in $layout"
}
puts [format "$name: %d cells %.1f um2, %d taps %.1f um2, %d macros %.1f um2, %d fillers and decaps left out" \
    $count(cells) $area(cells) $count(taps) $area(taps) $count(macros) $area(macros) $count(fill)]

set utilization [expr {($area(cells) + $area(taps) + $area(macros)) / $core_area}]
puts [format "$name: utilization %.2f%% (cells, taps and macros over the core)" [expr {100 * $utilization}]]

# Judge the floorplan on the synthesized area
# The outline is the core that the synthesized cells and macros need at the
# target utilization and aspect ratio, rounded up to whole sites and rows,
# then grown by the given rows, each with the sites that keep the aspect
# ratio. The scan swap and the taps come after the sizing and are left out.
if {$stage eq "floorplan"} {
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    set sized_area [expr {$area(synthesized) / $target(utilization)}]
    set sized_width [expr {sqrt($sized_area * $target(aspect_ratio))}]
    set sized_sites [expr {int(ceil($sized_width / $site_width))}]
    set sized_rows [expr {int(ceil($sized_width / $target(aspect_ratio) / $row_height))}]
    set step_sites [expr {round($target(aspect_ratio) * $row_height / $site_width)}]
    set sites [expr {$sized_sites + $target(growth_rows) * $step_sites}]
    set rows [expr {$sized_rows + $target(growth_rows)}]
    set core_sites [expr {round([$core dx] / double([$site getWidth]))}]
    set core_rows [expr {round([$core dy] / double([$site getHeight]))}]
    set verdict [format "core of %d sites by %d rows; at %.0f%%, %d by %d, grown by %d rows of %d sites each, give %d by %d; synthesized utilization %.2f%%" \
        $core_sites $core_rows [expr {100 * $target(utilization)}] $sized_sites $sized_rows \
        $target(growth_rows) $step_sites $sites $rows [expr {100 * $area(synthesized) / $core_area}]]

    # Hold a frozen outline to its targets
    # The core must be the frozen outline and must still hold this netlist
    # at the target utilization, since later netlists keep the outline.
    if {[info exists target(core_sites)]} {
        set verdict [format "%s; frozen outline %d by %d" $verdict $target(core_sites) $target(core_rows)]
        if {$core_sites != $target(core_sites) || $core_rows != $target(core_rows)} {
            fail "$verdict, which the core is not"
        }
        if {$sites > $core_sites || $rows > $core_rows} {
            fail "$verdict, too small for this netlist"
        }
    } elseif {$core_sites != $sites || $core_rows != $rows} {
        fail $verdict
    }
    puts "$name: PASS $verdict"
    exit 0
}

# Judge a placed or routed layout against the band
lassign $target(placed_utilization) low high
set verdict [format "utilization %.2f%%, band %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} {
    fail $verdict
}
puts "$name: PASS $verdict"
