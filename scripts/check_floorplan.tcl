# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/platform.tcl
source $root/flow/targets.tcl
source $root/flow/scan.tcl

set layout $root/build/mlsd/4_place.odb
if {[info exists ::env(LAYOUT)]} {
    set layout [file normalize $::env(LAYOUT)]
}
puts "check_floorplan: $layout"

# Read the layout
platform_read_lefs
platform_read_libs $platform(corner,setup)
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_floorplan: pass $name: $detail"
    } else {
        incr failed
        puts "check_floorplan: FAIL $name: $detail"
    }
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Utilization
set used_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used_area [expr {$used_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {$used_area / ([$core dx] * double([$core dy]))}]
lassign $target(placed_utilization) low high
judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core, %.0f%% to %.0f%% allowed" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Outline: whole sites and rows, as the targets give them
set site [[lindex [$block getRows] 0] getSite]
set core_sites [expr {double([$core dx]) / [$site getWidth]}]
set core_rows [expr {double([$core dy]) / [$site getHeight]}]
set margin [expr {round($target(core_margin) * $dbu)}]
judge outline [expr {$core_sites == $target(core_sites) && $core_rows == $target(core_rows)
        && [$core xMin] - [$die xMin] == $margin && [$core yMin] - [$die yMin] == $margin
        && [$die xMax] - [$core xMax] == $margin && [$die yMax] - [$core yMax] == $margin}] \
    [format "core %.3f x %.3f um (%g sites by %g rows, %d by %d wanted), die %.3f x %.3f um" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_sites $core_rows \
        $target(core_sites) $target(core_rows) [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Macro roles and orientations
set def_orient {N R0 FN MY S R180 FS MX}
set roles $target(roles)
set packet_roles [lsearch -all -inline $roles packet_*]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge macro_count [expr {[llength $macros] == [llength $roles]}] "[llength $macros] macros"
foreach role $roles {
    lassign $target(macro,$role) pattern orient
    set found {}
    foreach inst $macros {
        if {[string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        judge macro_$role 0 "[llength $found] macros match $pattern"
        continue
    }
    set macro_inst($role) [lindex $found 0]
    set macro_box($role) [$macro_inst($role) getBBox]
    set pin_side($role) [expr {$orient in {FN S} ? "east" : "west"}]
    judge orientation_$role [expr {[$macro_inst($role) getOrient] eq [dict get $def_orient $orient]}] \
        "[plain_name $macro_inst($role)] is [$macro_inst($role) getOrient], $orient ([dict get $def_orient $orient]) wanted"
}
if {[array size macro_inst] != [llength $roles]} {
    puts "check_floorplan: $passed passed, $failed failed"
    exit 1
}

# Macro legality
set grid [$tech getManufacturingGrid]
foreach role $roles {
    set b $macro_box($role)
    set on_grid [expr {[$b xMin] % $grid == 0 && [$b yMin] % $grid == 0}]
    set inside [expr {[$b xMin] >= [$core xMin] && [$b yMin] >= [$core yMin]
        && [$b xMax] <= [$core xMax] && [$b yMax] <= [$core yMax]}]
    set clear 1
    foreach other $roles {
        set o $macro_box($other)
        if {$other ne $role && [$b xMin] < [$o xMax] && [$o xMin] < [$b xMax]
                && [$b yMin] < [$o yMax] && [$o yMin] < [$b yMax]} {
            set clear 0
        }
    }
    judge legal_$role [expr {$on_grid && $inside && $clear && [$macro_inst($role) isFixed]}] \
        "at ([microns [$b xMin]], [microns [$b yMin]]), on grid $on_grid, inside the core $inside, clear of other macros $clear"
}

# Macro positions
lassign [list [$macro_box([lindex $packet_roles 0]) dx] [$macro_box(A0) dx] [$macro_box(A0) dy] [$macro_box(survivor) dx]] \
    packet_width reference_width reference_height survivor_width
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set channel [expr {$target(column_c_channel) * $dbu}]
set tolerance [expr {round(0.5 * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
switch $target(packet_buffer) {
    west_edge {
        # The packet buffer stacked on the west edge, columns A and B with
        # their channels' shares of the free width
        set free_width [expr {[$core dx] - $packet_width - 2 * $reference_width - $survivor_width}]
        set column_a_x [expr {[$core xMin] + $packet_width + $target(strip,west) * $free_width}]
        set south $macro_box(packet_south)
        set north $macro_box(packet_north)
        judge west_flush [expr {[$south xMin] == [$core xMin] && [$north xMin] == [$core xMin]}] \
            "packet buffer west edges at [microns [$south xMin]] and [microns [$north xMin]], core at [microns [$core xMin]]"
        set packet_gap [expr {[$north yMin] - [$south yMax]}]
        judge packet_stack [expr {$packet_gap >= 0 && $packet_gap <= $tolerance}] "packet buffers [microns $packet_gap] apart"
    }
    north_west_corner {
        # The packet buffer in the north-west corner, its east SRAM's back
        # against C0, and column A flush with the west edge
        set free_width [expr {[$core dx] - 2 * $reference_width - $survivor_width}]
        set column_a_x [$core xMin]
        lassign $target(halo,reference) - edge_halo
        set edge_halo [expr {round($edge_halo * $dbu)}]
        set west $macro_box(packet_west)
        set east $macro_box(packet_east)
        judge packet_corner [expr {[$west xMin] == [$core xMin] && [$core yMax] - [$west yMax] >= 0 && [$core yMax] - [$west yMax] < $row_height
                && [$east yMin] == [$west yMin] && abs([$macro_box(C0) xMin] - 2 * $edge_halo - [$east xMax]) <= $tolerance}] \
            "packet buffer at ([microns [$west xMin]], [microns [$west yMin]]) and ([microns [$east xMin]], [microns [$east yMin]]), [microns [expr {[$core yMax] - [$west yMax]}]] um under the north edge, [microns [expr {[$macro_box(C0) xMin] - [$east xMax]}]] um west of C0"
    }
    default {
        judge arrangement 0 "no rule for a packet buffer at $target(packet_buffer)"
        set column_a_x [$core xMin]
        set free_width [$core dx]
    }
}
set column_b_x [expr {[$core xMax] - $survivor_width - $target(strip,east) * $free_width - $reference_width}]
judge east_flush [expr {[$macro_box(survivor) xMax] == [$core xMax]
        && abs(([$macro_box(survivor) yMin] + [$macro_box(survivor) yMax]) / 2.0 - ([$core yMin] + [$core yMax]) / 2.0) <= $row_height}] \
    "survivor east edge at [microns [$macro_box(survivor) xMax]], core at [microns [$core xMax]], centred on the east edge"

# Check the C row against the north edge and the lane channel
set c0 $macro_box(C0)
set c1 $macro_box(C1)
judge row_c [expr {[$c0 yMax] <= [$core yMax] && [$core yMax] - [$c0 yMax] < $row_height && [$c1 yMin] == [$c0 yMin]
        && abs([$c0 xMax] - ($core_centre - $channel / 2)) <= $tolerance
        && abs([$c1 xMin] - ($core_centre + $channel / 2)) <= $tolerance}] \
    "C0 at ([microns [$c0 xMin]], [microns [$c0 yMin]]), C1 at ([microns [$c1 xMin]], [microns [$c1 yMin]]), channel [microns [expr {[$c1 xMin] - [$c0 xMax]}]] um on the core's middle"

# Check columns A and B, stacked, with the column gap under the C row
foreach {column derived} [list A $column_a_x B $column_b_x] {
    set upper $macro_box(${column}0)
    set lower $macro_box(${column}1)
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    set below_c [expr {[$c0 yMin] - [$upper yMax]}]
    judge column_$column [expr {abs([$lower xMin] - $derived) <= $tolerance && [$upper xMin] == [$lower xMin]
            && $gap >= 0 && $gap <= $tolerance
            && abs($below_c - $target(column_gap) * $dbu) <= $row_height}] \
        "${column}1 at ([microns [$lower xMin]], [microns [$lower yMin]]), ${column}0 above it by [microns $gap], [microns $below_c] um under the C row, x [microns $derived] derived"
}

# Keep-outs
set keep_outs {}
foreach role $roles {
    if {$role in $packet_roles} {
        set kind packet
    } elseif {$role eq "survivor"} {
        set kind survivor
    } else {
        set kind reference
    }
    lassign $target(halo,$kind) pin_halo edge_halo
    set pin [expr {round($pin_halo * $dbu)}]
    set edge [expr {round($edge_halo * $dbu)}]
    set b $macro_box($role)
    if {$pin_side($role) eq "east"} {
        lappend keep_outs [list $role [expr {[$b xMin] - $edge}] [expr {[$b yMin] - $edge}] [expr {[$b xMax] + $pin}] [expr {[$b yMax] + $edge}]]
    } else {
        lappend keep_outs [list $role [expr {[$b xMin] - $pin}] [expr {[$b yMin] - $edge}] [expr {[$b xMax] + $edge}] [expr {[$b yMax] + $edge}]]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set b [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out role x0 y0 x1 y1
        if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
            lappend intruders "[plain_name $inst] at $role"
        }
    }
}
judge keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the macro keep-outs [lrange $intruders 0 4]"

# Pin sides
proc port_edge {bterm} {
    global die
    set b [[lindex [$bterm getBPins] 0] getBBox]
    if {[$b xMin] == [$die xMin]} {
        return west
    } elseif {[$b xMax] == [$die xMax]} {
        return east
    } elseif {[$b yMin] == [$die yMin]} {
        return south
    } elseif {[$b yMax] == [$die yMax]} {
        return north
    }
    return inside
}

# Name the macro, if any, whose keep-out comes within the clearance of the
# core's south edge above this x, where the outline keeps its south ports
# clear of the macros
proc under_macro {x} {
    global macro_keep_out core target dbu
    if {$target(south_scan_pins) ne "clear"} {
        return ""
    }
    foreach role [array names macro_keep_out] {
        lassign $macro_keep_out($role) x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y0 <= [$core yMin] + $target(south_pin_clearance) * $dbu} {
            return $role
        }
    }
    return ""
}
foreach keep_out $keep_outs {
    set macro_keep_out([lindex $keep_out 0]) [lrange $keep_out 1 4]
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set wanted ""
    foreach edge {west east north south} {
        if {[name_matches $name $target(pins,$edge)]} {
            set wanted $edge
        }
    }
    set edge [port_edge $bterm]
    set b [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$b yMin] + [$b yMax]) / 2}]
    set x [expr {([$b xMin] + [$b xMax]) / 2}]
    if {$edge ne $wanted} {
        lappend misplaced "$name on the $edge edge, $wanted wanted"
    } elseif {$target(packet_buffer) eq "west_edge" && [string match smp_* $name] && $y > [$macro_box(packet_south) yMin]} {
        lappend misplaced "$name not below the packet buffer"
    } elseif {$target(packet_buffer) eq "west_edge" && [string match est_* $name] && $y < [$macro_box(packet_north) yMax]} {
        lappend misplaced "$name not above the packet buffer"
    } elseif {$target(packet_buffer) eq "north_west_corner" && [name_matches $name {smp_* est_*}]
            && ($y < [$macro_box(A0) yMax] || $y > [$macro_box(packet_west) yMin])} {
        lappend misplaced "$name not between column A and the packet buffer"
    } elseif {$edge eq "south" && [under_macro $x] ne ""} {
        lappend misplaced "$name under [under_macro $x]"
    } elseif {[string match dec_* $name] && $y >= [$macro_box(survivor) yMin] && $y <= [$macro_box(survivor) yMax]} {
        lappend misplaced "$name in front of the survivor SRAM"
    } elseif {[name_matches $name $target(pins,north)] && $x < [$macro_box(C1) xMax]} {
        lappend misplaced "$name not east of the C row"
    } elseif {$name eq "clk" && abs($x - ([$core xMin] + [$core xMax]) / 2) > $target(clock_pin_window) * $dbu} {
        lappend misplaced "clk [microns [expr {abs($x - ([$core xMin] + [$core xMax]) / 2)}]] um from the middle"
    }
}
judge pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports misplaced [lrange $misplaced 0 4]"

# Supply pins only at the M7 strap ends on the north and south edges
set supply_pins 0
set stray_pins {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        lappend stray_pins "$net_name has no port"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            incr supply_pins
            set at_end [expr {[$pin_box yMin] == [$die yMin] && [$pin_box yMax] <= [$core yMin]
                || [$pin_box yMax] == [$die yMax] && [$pin_box yMin] >= [$core yMax]}]
            if {[[$pin_box getTechLayer] getName] ne "M7" || !$at_end} {
                lappend stray_pins "$net_name pin on [[$pin_box getTechLayer] getName] at ([microns [$pin_box xMin]], [microns [$pin_box yMin]])"
            }
        }
    }
}
judge supply_pins [expr {$supply_pins > 0 && [llength $stray_pins] == 0}] \
    "$supply_pins supply pins, [llength $stray_pins] away from the M7 strap ends [lrange $stray_pins 0 4]"

# Scan chains
set chains [scan_chains $target(chains)]
set chained [dict create]
set broken {}
set lengths {}
set chain 0
foreach item $chains {
    lassign $item order end
    if {$end ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at '$end'"
    }
    set clocks [dict create]
    foreach inst $order {
        dict incr chained [$inst getName]
        dict set clocks [source_port [$inst findITerm CLK]] 1
    }
    set wanted_clock [expr {$chain == $target(ring_chain) ? "ring_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $wanted_clock]} {
        lappend broken "chain $chain on [dict keys $clocks], $wanted_clock wanted"
    }
    if {[llength $order] > 0 && [crossing_receiver [lindex $order end]]} {
        lappend broken "chain $chain ends on the synchronizer stage [plain_name [lindex $order end]]"
    }
    if {$chain != $target(ring_chain)} {
        lappend lengths [llength $order]
    }
    incr chain
}
judge chains [expr {[llength $broken] == 0}] "$target(chains) chains traced [lrange $broken 0 4]"
set lengths [lsort -integer $lengths]
judge chain_balance [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] \
    "clk chains of [lindex $lengths 0] to [lindex $lengths end] flops"

set unchained {}
set repeated {}
set loose_enable {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || ([$inst findITerm QN] eq "NULL" && [$inst findITerm Q] eq "NULL")} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $chained $name]} {
        if {[dict get $chained $name] > 1} {
            lappend repeated [plain_name $inst]
        }
        if {[source_port [$inst findITerm SE]] ne "scan_en"} {
            lappend loose_enable [plain_name $inst]
        }
    } elseif {![name_matches [plain_name $inst] $target(reset_sync_patterns)]} {
        lappend unchained [plain_name $inst]
    }
}
judge flops_in_chains [expr {[llength $unchained] == 0 && [llength $repeated] == 0}] \
    "[dict size $chained] flops chained, [llength $unchained] left out [lrange $unchained 0 4], [llength $repeated] repeated"
# Find the tie-low cell, if any, that drives a pin
proc tie_low_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match TIELO* [[[$candidate getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Clock gates take scan_en on SE, but for the SRAM gates, whose SE is tied low
# because chip enable is already low in test mode
set gates 0
set sram_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set drives_sram 0
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        foreach load [$gated getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set drives_sram 1
            }
        }
    }
    if {$drives_sram} {
        incr sram_gates
        if {![tie_low_driver [$inst findITerm SE]]} {
            lappend loose_enable "[plain_name $inst] (SRAM gate, SE not tied low)"
        }
    } elseif {[source_port [$inst findITerm SE]] ne "scan_en"} {
        lappend loose_enable [plain_name $inst]
    }
}
judge scan_enable [expr {[llength $loose_enable] == 0}] \
    "[llength $loose_enable] of the scan flops and $gates clock gates without scan_en on SE, or for the $sram_gates SRAM gates tied low, [lrange $loose_enable 0 4]"

# Routing layers
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
judge stack [expr {$routing_layers eq $target(routing_layers) && $platform(routing_layers) eq $target(routing_layers)
        && $platform(max_routing_layer) eq [lindex $target(routing_layers) end]}] \
    "layers $routing_layers, flow up to $platform(max_routing_layer)"
set stray {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {$layer ni $target(routing_layers)} {
                lappend stray "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] ni $target(routing_layers)} {
                lappend stray "[$net getName] on [[$wire getTechLayer] getName]"
            }
        }
    }
}
judge layers [expr {[llength $stray] == 0}] "[llength $stray] shapes off M1-M7 [lrange $stray 0 4]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
