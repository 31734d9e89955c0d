# mlsd hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set build $platform(root)/build/mlsd
if {[info exists ::env(BUILD)]} {
    set build [file normalize $::env(BUILD)]
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set views $build/views
file mkdir $views

# One session writes one kind of view
# corner: Liberty and SPEF of one corner, mode: the SDC of one mode,
# layout: abstract LEF, netlist and pin order.
set view $::env(VIEW)
set corner SS
if {$view eq "corner"} {
    set corner $::env(CORNER)
}

# Read the final layout at one corner
# Several corners in one session would give the fast model the slow
# clock-to-output times.
platform_read_lefs
platform_read_libs $corner
read_db $build/8_final.odb
source $platform(rc_tcl)

set hook $platform(root)/tools/hooks/views.tcl
if {[file exists $hook]} {
    source $hook
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1

switch $view {
    corner {
        # Copy the functional constraints without the port drivers
        # The timing model would count the driving cell into every arc.
        set copy_dir $views/constraints
        file mkdir $copy_dir
        foreach name {mlsd_func.sdc mlsd_common.sdc} {
            set channel [open $platform(root)/constraints/$name]
            set text [read $channel]
            close $channel
            set channel [open $copy_dir/$name w]
            foreach line [split $text \n] {
                if {![string match "set_driving_cell *" [string trim $line]]} {
                    puts $channel $line
                }
            }
            close $channel
        }
        read_sdc $copy_dir/mlsd_func.sdc

        # Extract and write the parasitics
        extract_parasitics -ext_model_file $platform(rcx_rules)
        write_spef $views/mlsd_$corner.spef
        read_spef $views/mlsd_$corner.spef

        # Write the timing model
        write_timing_model -library_name mlsd_$corner -cell_name mlsd $views/mlsd_$corner.lib
        puts "views: wrote mlsd_$corner.lib and mlsd_$corner.spef"
    }
    mode {
        set mode $::env(MODE)
        read_sdc $platform(root)/constraints/mlsd_$mode.sdc
        write_sdc $views/mlsd_$mode.sdc
        puts "views: wrote mlsd_$mode.sdc"
    }
    layout {
        # Abstract and netlist
        write_abstract_lef $views/mlsd.lef
        file copy -force $build/8_final.v $views/mlsd.v

        # Pin order: each port with its edge, layer and centre in microns
        set die [$block getDieArea]
        set pins {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set distances [list \
                        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                    set edge west
                    set nearest inf
                    foreach {side distance} $distances {
                        if {$distance < $nearest} {
                            set edge $side
                            set nearest $distance
                        }
                    }
                    if {$edge in {west east}} {
                        set position $y
                    } else {
                        set position $x
                    }
                    lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName] \
                        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                }
            }
        }
        # Name each port's interface by its prefix
        set interfaces {smp_* samples est_* estimate dec_* decisions ring_* ring
            clk clock rst_n clock test_mode test scan_* test}
        set channel [open $views/mlsd.pins w]
        puts $channel "# port edge layer x_um y_um interface"
        foreach edge {north east south west} {
            foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
                lassign $pin edge - name layer x y
                set interface ""
                foreach {pattern label} $interfaces {
                    if {$interface eq "" && [string match $pattern $name]} {
                        set interface $label
                    }
                }
                if {$interface eq ""} {
                    error "views: port $name belongs to no interface"
                }
                puts $channel [format "%s %s %s %.3f %.3f %s" $name $edge $layer $x $y $interface]
            }
        }
        close $channel
        puts "views: wrote mlsd.lef, mlsd.v and mlsd.pins ([llength $pins] pins)"
    }
}
