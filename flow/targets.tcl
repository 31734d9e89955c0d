# Floorplan and scan targets

# Core
set target(utilization) 0.50
set target(aspect_ratio) 1.4
set target(core_margin) 1.08
set target(placed_utilization) {0.45 0.65}

# Outline frozen at RTL freeze, from the synthesis of commit 127b8b8:
# 196.506 x 140.400 um of core, 198.666 x 142.560 um of die
set target(core_sites) 3639
set target(core_rows) 520

# Logic strips between the macro columns, as shares of the free width
# The east channel takes the rest.
set target(strip,west) 0.14
set target(strip,lanes_a) 0.18
set target(strip,centre) 0.29
set target(strip,lanes_b) 0.18

# Macros by role: instance pattern, orientation
set target(macro,packet_south) {{sample_buffer.gen_bank\[0\].*} FN}
set target(macro,packet_north) {{sample_buffer.gen_bank\[1\].*} FN}
set target(macro,A0) {{reference_store.gen_memory\[0\].*} FN}
set target(macro,B0) {{reference_store.gen_memory\[1\].*} N}
set target(macro,A1) {{reference_store.gen_memory\[2\].*} S}
set target(macro,B1) {{reference_store.gen_memory\[3\].*} FS}
set target(macro,survivor) {survivor_memory.* N}

# Keep-outs in microns: pin edge, other edges
set target(halo,reference) {5.0 1.08}
set target(halo,packet) {2.0 1.08}
set target(halo,survivor) {2.0 1.08}

# Power grid
set target(strap_track_share) 0.20

# Port edges
set target(pins,west) {smp_* est_*}
set target(pins,east) {dec_*}
set target(pins,north) {ring_*}
set target(pins,south) {clk rst_n test_mode scan_en scan_in* scan_out*}

# Largest distance of clk from the middle of the south edge, in microns
set target(clock_pin_window) 5.0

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
