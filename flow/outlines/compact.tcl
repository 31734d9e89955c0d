# Targets of the compact outline: release 2.1's, a candidate not signed off
# The floorplan, placement and the floorplan and utilization checks read
# these; the targets shared by both outlines stand in flow/targets.tcl.

# Core
set target(utilization) 0.60
set target(aspect_ratio) 1.4
set target(core_margin) 1.08
set target(placed_utilization) {0.55 0.75}

# Outline of release 2.1, from the twelve-lane synthesis of release 2.0
# (5,884.6 um2 of cells, 12,145.6 um2 of macros): 3,799 sites by 543 rows at
# 60%, grown by rows of seven sites each (1.4:1) until the metric array's
# window kept its budget at placement and at the routing stage's global
# route, which it first did at eleven rows: 209.304 x 149.580 um of core,
# 211.464 x 151.740 um of die
set target(growth_rows) 11
set target(core_sites) 3876
set target(core_rows) 554

# Arrangement: the packet buffer in the north-west corner above column A,
# column A flush with the west edge. Column B keeps this share of the free
# width (the core less columns A and B and the survivor SRAM) as the east
# channel, and the lanes, the centre and the C row share the rest.
set target(packet_buffer) north_west_corner
set target(strip,east) 0.13

# Channel between C0 and C1 for lanes 8 to 11, centred on the core
set target(column_c_channel) 30.0

# Gap between the tops of columns A and B and the C row
set target(column_gap) 5.0

# Macros by role, in the order of placement: instance pattern, orientation
# The packet buffer's two SRAMs stand side by side with their pins facing
# each other across the channel of the sample writer, the east one's back
# against C0.
set target(roles) {packet_west packet_east A1 A0 B1 B0 C0 C1 survivor}
set target(macro,packet_west) {{sample_buffer.gen_bank\[0\].*} FN}
set target(macro,packet_east) {{sample_buffer.gen_bank\[1\].*} N}
set target(macro,A0) {{reference_store.gen_bank\[0\].gen_column\[0\].*} FN}
set target(macro,A1) {{reference_store.gen_bank\[1\].gen_column\[0\].*} S}
set target(macro,B0) {{reference_store.gen_bank\[0\].gen_column\[1\].*} N}
set target(macro,B1) {{reference_store.gen_bank\[1\].gen_column\[1\].*} FS}
set target(macro,C0) {{reference_store.gen_bank\[0\].gen_column\[2\].*} FN}
set target(macro,C1) {{reference_store.gen_bank\[1\].gen_column\[2\].*} N}
set target(macro,survivor) {survivor_memory.* N}

# Keep-outs in microns: pin edge, other edges
set target(halo,reference) {5.0 1.08}
set target(halo,packet) {2.0 1.08}
set target(halo,survivor) {2.0 1.08}

# Port edges
# The samples and the estimates share the west edge between column A and
# the packet buffer.
set target(pins,west) {smp_* est_*}
set target(pins,east) {dec_*}
set target(pins,north) {ring_* scan_in?7? scan_out?7?}
set target(pins,south) {clk rst_n test_mode scan_en scan_in?[0-6]? scan_out?[0-6]?}

# Largest distance of clk from the middle of the south edge, in microns
set target(clock_pin_window) 5.0

# The south scan ports of chains 0 to 6 under sevenths of the stretches of
# the south edge that are clear of the macros, with no port under a macro
# keep-out that comes closer to the core's south edge than the clearance,
# in microns
set target(south_scan_pins) clear
set target(south_pin_clearance) 10.0

# Placement density
# On this core the metric array at 0.60 stood tall between the lane groups
# and took more of M3 in its window than release 2.0 did (run r27).
set target(place_density) 0.55
