# Floorplan and scan targets
# The outline's own targets (core, arrangement, macro roles and
# orientations, pin edges and clearances, placement density) stand in
# flow/outlines/OUTLINE.tcl, chosen by the environment's OUTLINE, which make
# sets: standard (release 2.0's, signed off) or compact (release 2.1's).
# What follows is shared by both.

if {![info exists ::env(OUTLINE)]} {
    error "targets: OUTLINE is not set (standard or compact)"
}
set target(outline) $::env(OUTLINE)
set outline_targets [file join [file dirname [file normalize [info script]]] outlines $target(outline).tcl]
if {![file exists $outline_targets]} {
    error "targets: no outline $target(outline) ($outline_targets)"
}
source $outline_targets

# Scan
set target(chains) 8
set target(ring_chain) 7
# Match the reset synchronizers at the top only, because register_file and
# ring_node hold sync_bit instances of the same names, which are scanned.
set target(reset_sync_patterns) {core_reset_sync.* ring_reset_sync.*}
set target(reset_sync_flops) 5

# Worst setup slack at placement, SS, functional mode
set target(place_wns_ps) -60

# Routing
set target(routing_layers) {M1 M2 M3 M4 M5 M6 M7}

# Gcell edges that global routing may leave one track over the adjusted
# capacity, each with a free track left
set target(route_reserve_edges) 5
