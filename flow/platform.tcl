# ASAP7 seven-layer platform

set platform(root) [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(FLOW_HOME)]} {
    set platform(kit) $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform(kit) /opt/orfs/flow/platforms/asap7
}
set platform(stack) $platform(root)/build/stack

# Derived stack
set platform(tech_lef) $platform(stack)/asap7_tech_7m.lef
set platform(rc_tcl) $platform(stack)/asap7_7m_rc.tcl
set platform(tracks_tcl) $platform(stack)/asap7_7m_tracks.tcl
set platform(lyt) $platform(stack)/asap7_7m.lyt
set platform(lyp) $platform(stack)/asap7_7m.lyp
set platform(layer_map) $platform(stack)/asap7_7m.map
set platform(rcx_rules) $platform(kit)/rcx_patterns.rules

if {![file exists $platform(tech_lef)]} {
    error "platform: $platform(tech_lef) is missing, build the stack first (make stack)"
}

# Routing layers
source $platform(stack)/asap7_7m_layers.tcl
set platform(routing_layers) $stack_routing_layers
set platform(min_routing_layer) M2
set platform(min_clock_routing_layer) M4
set platform(max_routing_layer) $stack_top_layer

# Threshold flavours
set platform(vts) {LVT RVT SLVT}
set platform(vt_tag,LVT) L
set platform(vt_tag,RVT) R
set platform(vt_tag,SLVT) SL

# Cell LEFs
set platform(cell_lefs) {}
foreach vt $platform(vts) {
    set tag $platform(vt_tag,$vt)
    set platform(cell_lef,$vt) $platform(kit)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend platform(cell_lefs) $platform(cell_lef,$vt)
}

# Macros by role
set platform(macro,packet_buffer) fakeram_256x64
set platform(macro,reference_store) fakeram7_64x256
set platform(macro,survivor) fakeram_256x128
set platform(macros) [list $platform(macro,packet_buffer) \
    $platform(macro,reference_store) $platform(macro,survivor)]

set platform(macro_lefs) {}
set platform(macro_libs) {}
foreach macro $platform(macros) {
    lappend platform(macro_lefs) $platform(kit)/lef/$macro.lef
    lappend platform(macro_libs) $platform(kit)/lib/NLDM/$macro.lib
}

# Liberty by corner and flavour
# The SRAM views are typical only, so every corner reads the same file for them
# and the constraints add 10% derate on those cells.
set platform(corners) {SS TT FF}
set platform(corner,setup) SS
set platform(corner,hold) {SS FF}
foreach corner $platform(corners) {
    set platform(libs,$corner) {}
    foreach vt $platform(vts) {
        set tag $platform(vt_tag,$vt)
        set dir $platform(kit)/lib/NLDM
        set platform(libs,$corner,$vt) [list \
            $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
        set platform(libs,$corner) [concat $platform(libs,$corner) $platform(libs,$corner,$vt)]
    }
    set platform(libs,$corner) [concat $platform(libs,$corner) $platform(macro_libs)]
}

# Site and special cells
set platform(site) asap7sc7p5t
set platform(tap_cell) TAPCELL_ASAP7_75t_L
set platform(tap_distance) 25
set platform(tie_hi) {TIEHIx1_ASAP7_75t_L H}
set platform(tie_lo) {TIELOx1_ASAP7_75t_L L}
set platform(fill_cells) {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
set platform(port_driver) BUFx2_ASAP7_75t_R

# Weak and fractional drives
set platform(dont_use) {*x1p*_ASAP7* *xp*_ASAP7*}

# Free these with unset_dont_use before hold repair, because the SRAM input
# pins need 50 ps of hold and the pattern above bars the HB delay cells.
set platform(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Plain flops and their scan twins
set platform(scan_twin,DFFHQNx1) SDFHx1
set platform(scan_twin,DFFHQNx2) SDFHx2
set platform(scan_twin,DFFHQNx3) SDFHx3

# Read the physical views
proc platform_read_lefs {} {
    global platform
    read_lef $platform(tech_lef)
    foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] {
        read_lef $lef
    }
}

# Read one corner's Liberty, or every corner with define_corners
proc platform_read_libs {{corners {}}} {
    global platform
    if {$corners eq {}} {
        set corners $platform(corners)
    }
    if {[llength $corners] == 1} {
        foreach lib $platform(libs,$corners) {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $platform(libs,$corner) {
            read_liberty -corner $corner $lib
        }
    }
}
