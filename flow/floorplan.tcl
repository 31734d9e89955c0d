# mlsd floorplan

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

# Read the netlist
platform_read_lefs
platform_read_libs $platform(corner,setup)
read_verilog $build/1_synth.v
link_design mlsd
source $platform(rc_tcl)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $platform(site)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Size the core from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target(utilization)}]
set core_width [expr {sqrt($core_area * $target(aspect_ratio))}]
set core_height [expr {$core_width / $target(aspect_ratio)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]

# Grow the core by whole rows, each with the sites that keep the aspect ratio
set step_sites [expr {round($target(aspect_ratio) * $row_height / $site_width)}]
set sized_sites $sites
set sized_rows $rows
set sites [expr {$sites + $target(growth_rows) * $step_sites}]
set rows [expr {$rows + $target(growth_rows)}]

# Keep the outline frozen at RTL freeze
# The core was sized once from the synthesized area, and the top plans
# around it, so later netlists only report their own utilization.
if {[info exists target(core_sites)]} {
    puts [format "floorplan: this netlist gives %d sites by %d rows at %.0f%%, %d by %d grown by %d rows, the frozen outline is %d by %d" \
        $sized_sites $sized_rows [expr {100 * $target(utilization)}] $sites $rows $target(growth_rows) \
        $target(core_sites) $target(core_rows)]
    set sites $target(core_sites)
    set rows $target(core_rows)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $target(utilization)}]]
puts [format "floorplan: core %.3f x %.3f um (%d sites, %d rows), aspect %.3f" \
    $core_width $core_height $sites $rows [expr {$core_width / $core_height}]]

# Swap the flops for scan flops
set kept [scan_swap scan_en $target(reset_sync_patterns)]
if {[llength $kept] != $target(reset_sync_flops)} {
    error "floorplan: [llength $kept] flops kept out of scan, $target(reset_sync_flops) expected"
}

# Read the constraints
# Stop on a name that matches nothing, because the timer only warns and drops
# the constraint.
set sdc_file $platform(root)/constraints/mlsd_func.sdc
tee -variable sdc_log "read_sdc $sdc_file"
set unmatched [regexp -all -line {^.*(not found|does nothing|is dropped).*$} $sdc_log]
if {$unmatched > 0} {
    error "floorplan: $unmatched constraints match nothing"
}

# Stop on unconstrained endpoints other than the scan inputs, which the
# stitch after global placement drives
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_log \n] {
    if {[string match "  *" $line] && ![string match */SI [string trim $line]]} {
        lappend unconstrained [string trim $line]
    }
}
if {[llength $unconstrained] > 0} {
    error "floorplan: [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

set hook $platform(root)/tools/hooks/floorplan.tcl
if {[file exists $hook]} {
    source $hook
}

# Make the die
set margin $target(core_margin)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site $platform(site) \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Lay the kit's tracks on the seven layers
set tracks_file [open $platform(kit)/openRoad/make_tracks.tcl]
foreach line [split [read $tracks_file] \n] {
    if {[lindex $line 0] eq "make_tracks" && [lindex $line 1] in $platform(routing_layers)} {
        eval $line
    }
}
close $tracks_file

# Find the macros by role
set roles $target(roles)
set packet_roles [lsearch -all -inline $roles packet_*]
set macro_kind {}
foreach role $roles {
    if {$role in $packet_roles} {
        dict set macro_kind $role packet
    } elseif {$role eq "survivor"} {
        dict set macro_kind $role survivor
    } else {
        dict set macro_kind $role reference
    }
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != [llength $roles]} {
    error "floorplan: $macro_count macros in the netlist, [llength $roles] expected"
}
foreach role $roles {
    lassign $target(macro,$role) pattern macro_orient($role)
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $role ($pattern)"
    }
    set macro_inst($role) [lindex $found 0]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size $macro_inst([lindex $packet_roles 0])] packet_width packet_height
lassign [master_size $macro_inst(A0)] reference_width reference_height
lassign [master_size $macro_inst(survivor)] survivor_width survivor_height
lassign $target(halo,reference) - edge_halo

# Derive columns A and B from the core width
switch $target(packet_buffer) {
    west_edge {
        # The packet buffer stands on the west edge. The west and east
        # channels take their shares of the free width, and the lanes, the
        # centre and the C row share the rest.
        set free_width [expr {$core_width - $packet_width - 2 * $reference_width - $survivor_width}]
        set column_a_x [expr {$packet_width + $target(strip,west) * $free_width}]
    }
    north_west_corner {
        # Column A stands flush with the west edge. The east channel takes
        # its share of the free width, and the lanes, the centre and the C
        # row share the rest.
        set free_width [expr {$core_width - 2 * $reference_width - $survivor_width}]
        set column_a_x 0.0
    }
    default {
        error "floorplan: no arrangement for a packet buffer at $target(packet_buffer)"
    }
}
set column_b_x [expr {$core_width - $survivor_width - $target(strip,east) * $free_width - $reference_width}]
set survivor_x [expr {$core_width - $survivor_width}]
puts [format "floorplan: free width %.2f um, column A at %.2f, column B at %.2f, survivor at %.2f" \
    $free_width $column_a_x $column_b_x $survivor_x]

# Put the C row flush with the north edge, C0 and C1 either side of the
# lane channel on the middle of the core
set row_c_y [expr {$core_height - $reference_height}]
set column_c0_x [expr {$core_width / 2 - $target(column_c_channel) / 2 - $reference_width}]
set column_c1_x [expr {$core_width / 2 + $target(column_c_channel) / 2}]
# With the packet buffer on the west edge the C row spans the columns, its
# ends within their outer edges; with the packet buffer in the north-west
# corner C0 stands east of column A, since the packet buffer takes the room
# above column A.
switch $target(packet_buffer) {
    west_edge {
        set c_row_fits [expr {$column_c0_x >= $column_a_x && $column_c1_x + $reference_width <= $column_b_x + $reference_width}]
    }
    north_west_corner {
        set c_row_fits [expr {$column_c0_x >= $column_a_x + $reference_width && $column_c1_x <= $column_b_x + $reference_width}]
    }
}
if {!$c_row_fits} {
    error "floorplan: the C row does not fit between columns A and B"
}

# Hang columns A and B below the C row, so that their read fields meet
# between the two banks, with the column gap under the C row
set track_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set column_height [expr {2 * $reference_height + 2 * $track_pitch}]
set column_y [expr {$row_c_y - $target(column_gap) - $column_height}]
if {$column_y < 0} {
    error "floorplan: columns A and B do not fit below the C row"
}

# Place the packet buffer
# Each upper SRAM of a stack is placed on the one below it, and the roles
# flush with the north edge are placed down from it.
switch $target(packet_buffer) {
    west_edge {
        # Stack the packet buffer on the west edge, sharing the edge between
        # the samples below it and the estimates above it
        set sample_count [llength [get_ports smp_*]]
        set estimate_count [llength [get_ports est_*]]
        set packet_y [expr {($core_height - 2 * $packet_height) * $sample_count \
            / double($sample_count + $estimate_count)}]
        set location(packet_south) [list 0 $packet_y]
        set stacked_on {packet_north packet_south A0 A1 B0 B1}
        set flush_north {C0 C1}
    }
    north_west_corner {
        # Put the packet buffer flush with the north edge above column A,
        # the west SRAM on the west edge and the east one with its back
        # against C0, the two keep-outs of their backs abutting
        set packet_y [expr {$core_height - $packet_height}]
        set packet_east_x [expr {$column_c0_x - 2 * $edge_halo - $packet_width}]
        if {$packet_east_x < $packet_width + 2 * [lindex $target(halo,packet) 0]} {
            error "floorplan: the packet buffer does not fit west of C0"
        }
        if {$packet_y - $edge_halo < $column_y + $column_height + $edge_halo} {
            error "floorplan: the packet buffer does not fit above column A"
        }
        set location(packet_west) [list 0 $packet_y]
        set location(packet_east) [list $packet_east_x $packet_y]
        set stacked_on {A0 A1 B0 B1}
        set flush_north {C0 C1 packet_west packet_east}
    }
}

# Centre the survivor SRAM on the east edge
set survivor_y [expr {($core_height - $survivor_height) / 2}]

set location(A1) [list $column_a_x $column_y]
set location(B1) [list $column_b_x $column_y]
set location(C0) [list $column_c0_x $row_c_y]
set location(C1) [list $column_c1_x $row_c_y]
set location(survivor) [list $survivor_x $survivor_y]

# Place the macros on the pin tracks
# Start each upper SRAM of a stack two M4 tracks above the one below it. One
# track left stacked SRAMs 0.048 um apart, below the 0.072 um that M4
# wide-metal spacing needs between their obstructions. The C row, and a
# packet buffer in the north-west corner, are placed down from the north
# edge, so that their tops stay inside the core.
set def_orient {N R0 FN MY S R180 FS MX}
foreach role $roles {
    if {[dict exists $stacked_on $role]} {
        set below [$macro_inst([dict get $stacked_on $role]) getBBox]
        set x [expr {double([$below xMin]) / $dbu}]
        set y [expr {double([$below yMax]) / $dbu + 2 * $track_pitch}]
    } else {
        lassign $location($role) x y
        if {$role ne "survivor"} {
            set x [expr {round($x / $site_width) * $site_width}]
        }
        set x [expr {$core_x0 + $x}]
        if {$role in $flush_north} {
            set y [expr {$core_y0 + floor($y / $row_height) * $row_height}]
        } else {
            set y [expr {$core_y0 + round($y / $row_height) * $row_height}]
        }
    }
    set orient [dict get $def_orient $macro_orient($role)]
    place_macro -macro_name [$macro_inst($role) getName] -location [list $x $y] -orientation $orient
    $macro_inst($role) setPlacementStatus FIRM
    set box [$macro_inst($role) getBBox]
    puts [format "floorplan: %-12s %-16s %-2s at (%.3f, %.3f)" $role [[$macro_inst($role) getMaster] getName] \
        $macro_orient($role) [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Check the macros
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set placed {}
foreach role $roles {
    set inst $macro_inst($role)
    set box [$inst getBBox]
    set orient [dict get $def_orient $macro_orient($role)]
    if {[$inst getOrient] ne $orient} {
        error "floorplan: $role is [$inst getOrient], $orient expected"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: $role is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: $role lies outside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: $role overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# Keep the pin fields free of cells
# Cut the rows around every macro by the edge halo, then cut the wider strip
# in front of each pin field by hand, because the row cutter takes the same
# halo on both sides.
cut_rows -halo_width_x $edge_halo -halo_width_y $edge_halo

proc cut_rows_under {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_y [$box yMin]
        set row_x0 [$box xMin]
        set row_x1 [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_x0) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_x1 - $east_x) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

foreach role $roles {
    lassign $target(halo,[dict get $macro_kind $role]) pin_halo
    set pin [expr {round($pin_halo * $dbu)}]
    set edge [expr {round($edge_halo * $dbu)}]
    set box [$macro_inst($role) getBBox]
    set strip_y0 [expr {max([$box yMin] - $edge, [$core yMin])}]
    set strip_y1 [expr {min([$box yMax] + $edge, [$core yMax])}]
    if {$macro_orient($role) in {FN S}} {
        set strip [list [$box xMax] $strip_y0 [expr {[$box xMax] + $pin}] $strip_y1]
    } else {
        set strip [list [expr {[$box xMin] - $pin}] $strip_y0 [$box xMin] $strip_y1]
    }
    cut_rows_under {*}$strip
    set region {}
    foreach coordinate $strip {
        lappend region [expr {double($coordinate) / $dbu}]
    }
    create_blockage -region $region
}

# Place the ports
# Spread each group evenly over its stretch of edge, at most pin_spacing apart
# and centred, so that a group stays near the logic it serves.
suppress_message PPL 70
set pin_spacing 0.864

proc place_edge_pins {ports edge layer low high} {
    global pin_spacing die_x1 die_y1
    set count [llength $ports]
    if {$high - $low < 0.1 * $count} {
        error "floorplan: [format %.2f [expr {$high - $low}]] um of $edge edge for $count ports"
    }
    set step [expr {min($pin_spacing, ($high - $low) / double($count))}]
    set position [expr {($low + $high - $step * ($count - 1)) / 2.0}]
    foreach port $ports {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_x1 $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_y1] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

set survivor_high [expr {double([[$macro_inst(survivor) getBBox] yMax]) / $dbu}]
set core_centre [expr {($core_x0 + $core_x1) / 2}]

switch $target(packet_buffer) {
    west_edge {
        # Put the samples on the west edge below the packet buffer and the
        # estimates above it
        set packet_low [expr {double([[$macro_inst(packet_south) getBBox] yMin]) / $dbu}]
        set packet_high [expr {double([[$macro_inst(packet_north) getBBox] yMax]) / $dbu}]
        place_edge_pins [port_names smp_*] west M4 $core_y0 [expr {$packet_low - $margin}]
        place_edge_pins [port_names est_*] west M4 [expr {$packet_high + $margin}] $core_y1
    }
    north_west_corner {
        # Put the samples and the estimates on the west edge between column A
        # and the packet buffer, where the sample writer's channel and the
        # reference builder meet: the estimates below, towards column A's
        # write field and the centre, the samples above, towards the sample
        # writer
        set column_a_high [expr {double([[$macro_inst(A0) getBBox] yMax]) / $dbu}]
        set packet_low [expr {double([[$macro_inst(packet_west) getBBox] yMin]) / $dbu}]
        set sample_count [llength [get_ports smp_*]]
        set estimate_count [llength [get_ports est_*]]
        set west_low [expr {$column_a_high + $margin}]
        set west_high [expr {$packet_low - $margin}]
        set west_split [expr {$west_low + ($west_high - $west_low) * $estimate_count / double($sample_count + $estimate_count)}]
        place_edge_pins [port_names est_*] west M4 $west_low $west_split
        place_edge_pins [port_names smp_*] west M4 $west_split $west_high
    }
}
place_edge_pins [port_names dec_*] east M4 [expr {$survivor_high + $margin}] $core_y1

# Put the ring pins on the north edge above the ring node, in the north-east
# corner east of the C row, and the ring clock's chain just west of them
set ring_low [expr {max($core_x0 + $column_b_x, double([[$macro_inst(C1) getBBox] xMax]) / $dbu) + $margin}]
place_edge_pins {scan_in[7] scan_out[7]} north M5 $ring_low [expr {$ring_low + 2.0}]
place_edge_pins [port_names ring_*] north M5 [expr {$ring_low + 2.0}] $core_x1

# With the south scan ports under the stretches clear of the macros, find
# those stretches and check that the middle of the edge is one of them
if {$target(south_scan_pins) eq "clear"} {
    # Find the stretches of the south edge clear of every macro keep-out that
    # comes within the clearance of the core's south edge, since a port under a
    # macro would have to be reached around it
    set south_clear [list [list $core_x0 $core_x1]]
    foreach role $roles {
        lassign $target(halo,[dict get $macro_kind $role]) pin_halo
        set box [$macro_inst($role) getBBox]
        if {double([$box yMin]) / $dbu - $edge_halo > $core_y0 + $target(south_pin_clearance)} {
            continue
        }
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        if {$macro_orient($role) in {FN S}} {
            set keep_out [list [expr {$x0 - $edge_halo}] [expr {$x1 + $pin_halo}]]
        } else {
            set keep_out [list [expr {$x0 - $pin_halo}] [expr {$x1 + $edge_halo}]]
        }
        lassign $keep_out k0 k1
        set spans {}
        foreach span $south_clear {
            lassign $span s0 s1
            if {$k1 <= $s0 || $k0 >= $s1} {
                lappend spans $span
                continue
            }
            if {$k0 > $s0} {
                lappend spans [list $s0 $k0]
            }
            if {$k1 < $s1} {
                lappend spans [list $k1 $s1]
            }
        }
        set south_clear $spans
    }
    set south_length 0.0
    foreach span $south_clear {
        lassign $span s0 s1
        set south_length [expr {$south_length + $s1 - $s0}]
    }
    puts "floorplan: south edge clear of the macros at [lmap span $south_clear {format {%.2f to %.2f} {*}$span}] um"

    # Map a distance along the clear stretches to a position on the die
    proc south_position {distance} {
        global south_clear
        foreach span $south_clear {
            lassign $span s0 s1
            if {$distance <= $s1 - $s0} {
                return [expr {$s0 + $distance}]
            }
            set distance [expr {$distance - ($s1 - $s0)}]
        }
        error "floorplan: no clear stretch of the south edge left"
    }

    set clock_clear 0
    foreach span $south_clear {
        lassign $span s0 s1
        if {$s0 <= $core_centre - 1.5 && $s1 >= $core_centre + 2.5} {
            set clock_clear 1
        }
    }
    if {!$clock_clear} {
        error "floorplan: the middle of the south edge lies under a macro"
    }
}

# Put clk at the middle of the south edge, with the reset and the test ports
# beside it
place_edge_pins {rst_n clk test_mode} south M5 [expr {$core_centre - 1.5}] [expr {$core_centre + 1.5}]
place_edge_pins {scan_en} south M5 [expr {$core_centre + 1.5}] [expr {$core_centre + 2.5}]

switch $target(south_scan_pins) {
    core {
        # Put the ports of each clk chain under its seventh of the core, the input a
        # quarter of the way in and the output three quarters
        set strip_width [expr {$core_width / ($target(chains) - 1)}]
        for {set chain 0} {$chain < $target(chains) - 1} {incr chain} {
            set strip_x [expr {$core_x0 + $chain * $strip_width}]
            set strip_middle [expr {$strip_x + $strip_width / 2}]
            place_edge_pins [list scan_in\[$chain\]] south M5 $strip_x $strip_middle
            place_edge_pins [list scan_out\[$chain\]] south M5 $strip_middle [expr {$strip_x + $strip_width}]
        }
    }
    clear {
        # Cut the clear stretches into a seventh for each clk chain, in the order of
        # the chains' strips of flops from west to east, and put the chain's input a
        # quarter of the way into its seventh and its output three quarters
        set share [expr {$south_length / ($target(chains) - 1)}]
        for {set chain 0} {$chain < $target(chains) - 1} {incr chain} {
            foreach port [list scan_in\[$chain\] scan_out\[$chain\]] quarter {0.25 0.75} {
                set x [south_position [expr {($chain + $quarter) * $share}]]
                place_edge_pins [list $port] south M5 [expr {$x - 0.5}] [expr {$x + 0.5}]
            }
        }
    }
    default {
        error "floorplan: no rule for south scan ports $target(south_scan_pins)"
    }
}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Insert the taps
tapcell -tapcell_master $platform(tap_cell) -endcap_master $platform(tap_cell) \
    -distance $platform(tap_distance) -halo_width_x $edge_halo -halo_width_y $edge_halo

# Check that every row has a tap within the kit's distance along both wells
set tap_x [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $platform(tap_cell)} {
        set box [$inst getBBox]
        dict lappend tap_x [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set row_pitch [$site getHeight]
set reach_limit [expr {$platform(tap_distance) * $dbu}]
set worst_reach 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    foreach neighbour [list [expr {$y - $row_pitch}] [expr {$y + $row_pitch}]] {
        set taps {}
        foreach row_y [list $y $neighbour] {
            if {[dict exists $tap_x $row_y]} {
                lappend taps {*}[dict get $tap_x $row_y]
            }
        }
        set taps [lsort -integer $taps]
        set points [list [$box xMin] [$box xMax]]
        foreach west [lrange $taps 0 end-1] east [lrange $taps 1 end] {
            lappend points [expr {($west + $east) / 2}]
        }
        foreach point $points {
            if {$point < [$box xMin] || $point > [$box xMax]} {
                continue
            }
            set nearest inf
            foreach tap $taps {
                set nearest [expr {min($nearest, abs($tap - $point))}]
            }
            if {$nearest > $reach_limit} {
                error "floorplan: [$row getName] has no tap within $platform(tap_distance) um"
            }
            set worst_reach [expr {max($worst_reach, $nearest)}]
        }
    }
}
puts [format "floorplan: %d rows, every site within %.1f um of a tap" \
    [llength [$block getRows]] [expr {double($worst_reach) / $dbu}]]

write_db $build/2_floorplan.odb
