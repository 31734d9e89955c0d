# Track use per layer

set root [file dirname [file dirname [file normalize [info script]]]]
set name report_tracks

proc fail {message} {
    global name
    puts "$name: FAIL $message"
    exit 1
}

if {[catch {source $root/flow/platform.tcl} message]} {
    fail "cannot read the platform: $message"
}

set layout $root/build/mlsd/6_route.odb
if {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne ""} {
    set layout [file normalize $::env(LAYOUT)]
}
puts "$name: $layout"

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
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the tracks of each layer inside the die
foreach layer_name $platform(routing_layers) {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        fail "no layer $layer_name in the technology"
    }
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        fail "no tracks on $layer_name"
    }
    set vertical($layer_name) [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical($layer_name)} {
        set coordinates [$track_grid getGridX]
        lassign [list [$die xMin] [$die xMax] [$die dy]] low high track_length
    } else {
        set coordinates [$track_grid getGridY]
        lassign [list [$die yMin] [$die yMax] [$die dx]] low high track_length
    }
    set inside {}
    foreach coordinate [lsort -integer -unique $coordinates] {
        if {$coordinate >= $low && $coordinate <= $high} {
            lappend inside $coordinate
        }
    }
    if {[llength $inside] == 0} {
        fail "no $layer_name track lies inside the die"
    }
    set tracks($layer_name) $inside
    set reach($layer_name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set available($layer_name) [expr {double([llength $inside]) * $track_length}]
    set used($layer_name,grid) 0.0
    set used($layer_name,signal) 0.0
}

# Count the tracks that a shape takes, times its length along them
# A track counts as taken where a wire of least width on it would come
# closer to the shape than the least spacing.
proc track_length {layer_name x0 y0 x1 y1} {
    global tracks reach vertical
    if {$vertical($layer_name)} {
        lassign [list $x0 $x1 [expr {$y1 - $y0}]] low high length
    } else {
        lassign [list $y0 $y1 [expr {$x1 - $x0}]] low high length
    }
    set first [expr {[lsearch -integer -sorted -bisect $tracks($layer_name) [expr {$low - $reach($layer_name)}]] + 1}]
    set last [lsearch -integer -sorted -bisect $tracks($layer_name) [expr {$high + $reach($layer_name) - 1}]]
    return [expr {double(max(0, $last - $first + 1)) * $length}]
}

# Take out the tracks under macro obstructions
# Macros keep orientations that mirror or turn them by 180 degrees only.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        fail "[$inst getName] is turned to $orient"
    }
    set placed [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach layer_name $platform(routing_layers) {
        set covered {}
        foreach obstruction [$master getObstructions] {
            set obstruction_layer [$obstruction getTechLayer]
            if {$obstruction_layer eq "NULL" || [$obstruction_layer getName] ne $layer_name} {
                continue
            }
            lassign [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] x0 y0 x1 y1
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            set box [list [expr {[$placed xMin] + $x0}] [expr {[$placed yMin] + $y0}] \
                [expr {[$placed xMin] + $x1}] [expr {[$placed yMin] + $y1}]]
            if {$covered eq ""} {
                set covered $box
            } else {
                lassign $covered cx0 cy0 cx1 cy1
                lassign $box bx0 by0 bx1 by1
                set covered [list [expr {min($cx0, $bx0)}] [expr {min($cy0, $by0)}] \
                    [expr {max($cx1, $bx1)}] [expr {max($cy1, $by1)}]]
            }
        }
        if {$covered ne ""} {
            set available($layer_name) [expr {$available($layer_name) - [track_length $layer_name {*}$covered]}]
        }
    }
}

# Add up the supply grid
set grid_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {![info exists available($layer_name)]} {
                continue
            }
            set used($layer_name,grid) [expr {$used($layer_name,grid) \
                + [track_length $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
            incr grid_shapes
        }
    }
}
if {$grid_shapes == 0} {
    fail "no supply grid in $layout"
}

# Add up the signal routing
# Each drawn segment is taken as a wire of the layer's width that runs half
# a width past its end points. Virtual wires are skipped.
foreach opcode_name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA END_DECODE} {
    set opcode([set odb::dbWireDecoder_$opcode_name]) $opcode_name
}
foreach layer_name $platform(routing_layers) {
    set half_width($layer_name) [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
}
set signal_shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    set layer_name ""
    set previous {}
    set drawn 1
    while {1} {
        set code [$decoder next]
        set kind [expr {[info exists opcode($code)] ? $opcode($code) : "OTHER"}]
        if {$kind eq "END_DECODE"} {
            break
        }
        switch $kind {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer_name [[$decoder getLayer] getName]
                set previous {}
                set drawn [expr {$kind ne "VWIRE"}]
                continue
            }
            VIA - TECH_VIA {
                set layer_name [[$decoder getLayer] getName]
                continue
            }
            POINT {
                set point [$decoder getPoint]
            }
            POINT_EXT {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            default {
                continue
            }
        }
        if {$drawn && [llength $previous] == 2 && [info exists available($layer_name)] && $point ne $previous} {
            lassign $previous x0 y0
            lassign $point x1 y1
            set extension $half_width($layer_name)
            set used($layer_name,signal) [expr {$used($layer_name,signal) + [track_length $layer_name \
                [expr {min($x0, $x1) - $extension}] [expr {min($y0, $y1) - $extension}] \
                [expr {max($x0, $x1) + $extension}] [expr {max($y0, $y1) + $extension}]]}]
            incr signal_shapes
        }
        set previous $point
    }
}
puts "$name: $grid_shapes supply shapes, $signal_shapes signal segments"
if {$signal_shapes == 0} {
    puts "$name: note: $layout has no signal routing, so only the supply grid is counted"
}

# Print the table in microns of track
set rule [string repeat - 86]
set lines {}
lappend lines $rule
lappend lines [format "%-6s %-4s %14s %14s %7s %14s %7s %7s" layer dir available supply % signal % free%]
lappend lines $rule
foreach layer_name $platform(routing_layers) {
    set total_um [expr {$available($layer_name) / $dbu}]
    set grid [expr {$used($layer_name,grid) / $dbu}]
    set signal [expr {$used($layer_name,signal) / $dbu}]
    if {$total_um <= 0} {
        fail "$layer_name has no track left outside the macros"
    }
    lappend lines [format "%-6s %-4s %14.1f %14.1f %7.2f %14.1f %7.2f %7.2f" $layer_name \
        [expr {$vertical($layer_name) ? "V" : "H"}] $total_um $grid [expr {100 * $grid / $total_um}] \
        $signal [expr {100 * $signal / $total_um}] [expr {100 * (1 - ($grid + $signal) / $total_um)}]]
}
lappend lines $rule
foreach line $lines {
    puts "$name: $line"
}
puts "$name: lengths in um of track; available is every track in the die less those under macro obstructions"

if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
    set table [open $::env(TABLE) w]
    puts $table [join $lines \n]
    close $table
    puts "$name: table in $::env(TABLE)"
}
puts "$name: PASS"
