# Timing modes and corners

# Read the Liberty of the given corners, each file once
# The SRAM views are typical only, so the same files serve every corner.
# Cells link to the corner read first.
set libs_read {}
proc read_corner_libs {corners} {
    global platform libs_read
    foreach corner $corners {
        foreach lib $platform(libs,$corner) {
            if {$lib ni $libs_read} {
                read_liberty $lib
                lappend libs_read $lib
            }
        }
    }
}

# Read the constraints of both modes with the tree built, and time every
# mode at every corner, so that repair sees the scan shift paths too
proc define_mode_scenes {corners} {
    global platform
    read_corner_libs $corners
    set ::clock_tree_built 1
    foreach mode {func shift} {
        read_sdc -mode $mode $platform(root)/constraints/mlsd_$mode.sdc
    }
    foreach mode {func shift} {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $platform(libs,$corner)
        }
    }
    puts "modes: func and shift at [join $corners { and }]"
}
