# mlsd power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/targets.tcl

set build $platform(root)/build/mlsd
if {[info exists ::env(BUILD)]} {
    set build [file normalize $::env(BUILD)]
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Read the floorplan
platform_read_lefs
read_db $build/2_floorplan.odb

set hook $platform(root)/tools/hooks/pdn.tcl
if {[file exists $hook]} {
    source $hook
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the straps off the SRAM pin fields
# These blockages exist only while the grid is built. M5 stays out of the
# strip in front of every SRAM's pins, and at the reference SRAMs M6 crosses
# the strip only between the pin groups, because every M4 track of a group
# is a pin that needs M5 and V5 to escape.
set group_gap 1.0
set group_margin 0.5
set inside_margin 1.0
set grid_blockages {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq $platform(macro,reference_store)} {
        lassign $target(halo,reference) pin_halo
    } elseif {[$master getName] eq $platform(macro,packet_buffer)} {
        lassign $target(halo,packet) pin_halo
    } else {
        lassign $target(halo,survivor) pin_halo
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set strip_x0 [expr {double([$box xMax]) / $dbu - $inside_margin}]
        set strip_x1 [expr {double([$box xMax]) / $dbu + $pin_halo}]
    } else {
        set strip_x0 [expr {double([$box xMin]) / $dbu - $pin_halo}]
        set strip_x1 [expr {double([$box xMin]) / $dbu + $inside_margin}]
    }
    set strip_y0 [expr {double([$box yMin]) / $dbu}]
    set strip_y1 [expr {double([$box yMax]) / $dbu}]
    lappend grid_blockages [create_obstruction -layer M5 -region [list $strip_x0 $strip_y0 $strip_x1 $strip_y1]]
    if {[$master getName] ne $platform(macro,reference_store)} {
        continue
    }

    # Group the signal pins by the gaps along the edge
    set pin_ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        lappend pin_ys [expr {double([$pin_box yMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu}]
    }
    set pin_ys [lsort -real $pin_ys]
    set group_start [lindex $pin_ys 0]
    set previous $group_start
    set groups {}
    foreach y [lrange $pin_ys 1 end] {
        if {$y - $previous > $group_gap} {
            lappend groups [list $group_start $previous]
            set group_start $y
        }
        set previous $y
    }
    lappend groups [list $group_start $previous]
    foreach group $groups {
        lassign $group low high
        set region [list $strip_x0 [expr {$low - $group_margin}] $strip_x1 [expr {$high + $group_margin}]]
        lappend grid_blockages [create_obstruction -layer M6 -region $region]
    }
}
puts "pdn: [llength $grid_blockages] strap blockages at the SRAM pin fields"

# Core grid
# The M7 straps carry the supply the full height of the block, fed only at
# their north and south ends, where the top's M7 straps continue them at the
# same pitch and offset. Each rail takes a quarter of the M7 width, 0.544 um
# every 2.176 um, the widest strap that M7 allows. Most of the current is
# drawn by the SRAMs at mid-height, so the M5 straps share the vertical
# current and feed the SRAM pins every 2.7 um, and the M6 straps, as wide as
# M6 allows, spread it sideways to more M7 straps. V6 cuts stand 48 nm
# apart, because the default via arrays leave 34 nm, under the deck's V6
# spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.6 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAM supply pins on M4 to the M5 straps above them
# The core straps run on over the SRAMs. A grid of its own over the packet
# buffer cut the M6 straps at the SRAM edges and left its straps joined to
# the rest through M7 alone, which raised the drop there.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Free the pin fields for the router
foreach blockage $grid_blockages {
    odb::dbObstruction_destroy $blockage
}

# Make the supply pins at the strap ends
# Each M7 strap gets a pin on the die edge at its north and its south end,
# as wide as the strap and one least M7 width deep, and nowhere else,
# because that is where the top's straps abut it.
set die [$block getDieArea]
set m7 [$tech findLayer M7]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
                continue
            }
            if {[$wire yMin] != [$die yMin] || [$wire yMax] != [$die yMax]} {
                error "pdn: an M7 strap of $net_name does not run the full height"
            }
            set depth [$m7 getWidth]
            foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $depth}] [expr {[$die yMax] - $depth}] [$die yMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m7 [$wire xMin] $y0 [$wire xMax] $y1
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "pdn: $net_name has $ends pins at the north and south ends of its M7 straps"
}

# Check the supply
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Measure the share of M6 and M7 tracks under the straps
# A track counts as taken where a wire of least width on it would come
# closer to a strap than the least spacing.
set taken_tracks 0
set all_tracks 0
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set spans [dict create]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                    continue
                }
                if {$vertical} {
                    dict set spans [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]] 1
                } else {
                    dict set spans [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]] 1
                }
            }
        }
    }
    set track_grid [$block findTrackGrid $layer]
    if {$vertical} {
        set tracks [$track_grid getGridX]
        set low [$die xMin]
        set high [$die xMax]
    } else {
        set tracks [$track_grid getGridY]
        set low [$die yMin]
        set high [$die yMax]
    }
    set layer_tracks 0
    set layer_taken 0
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        incr layer_tracks
        foreach span [dict keys $spans] {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                incr layer_taken
                break
            }
        }
    }
    puts [format "pdn: %s straps take %d of %d tracks (%.1f%%)" $layer_name $layer_taken $layer_tracks \
        [expr {100.0 * $layer_taken / $layer_tracks}]]
    incr taken_tracks $layer_taken
    incr all_tracks $layer_tracks
}
set strap_share [expr {double($taken_tracks) / $all_tracks}]
puts [format "pdn: M6 and M7 straps take %.1f%% of their tracks" [expr {100 * $strap_share}]]

write_db $build/3_pdn.odb
