# Targets of the standard outline: release 2.0's, signed off
# The floorplan, placement and the floorplan and utilization checks read
# these; the targets shared by both outlines stand in flow/targets.tcl.

# Core
set target(utilization) 0.50
set target(aspect_ratio) 1.4
set target(core_margin) 1.08
set target(placed_utilization) {0.45 0.65}

# Outline frozen at the RTL freeze of release 2.0, from the twelve-lane
# synthesis of commit d746fdd (5,884.6 um2 of cells, 12,145.6 um2 of macros
# at 50%): 224.694 x 160.650 um of core, 226.854 x 162.810 um of die
set target(growth_rows) 0
set target(core_sites) 4161
set target(core_rows) 595

# Arrangement: the packet buffer stacked on the west edge, then columns A
# and B with channels beside them. The west and east channels take their
# shares of the free width (the core less the packet buffer, columns A and
# B and the survivor SRAM), and the lanes, the centre and the C row share
# the rest.
set target(packet_buffer) west_edge
set target(strip,west) 0.13
set target(strip,east) 0.13

# Channel between C0 and C1 for lanes 8 to 11, centred on the core
set target(column_c_channel) 30.0

# Gap between the tops of columns A and B and the C row
set target(column_gap) 5.0

# Macros by role, in the order of placement: instance pattern, orientation
set target(roles) {packet_south packet_north A1 A0 B1 B0 C0 C1 survivor}
set target(macro,packet_south) {{sample_buffer.gen_bank\[0\].*} FN}
set target(macro,packet_north) {{sample_buffer.gen_bank\[1\].*} FN}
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
# The samples lie on the west edge below the packet buffer, the estimates
# above it.
set target(pins,west) {smp_* est_*}
set target(pins,east) {dec_*}
set target(pins,north) {ring_* scan_in?7? scan_out?7?}
set target(pins,south) {clk rst_n test_mode scan_en scan_in?[0-6]? scan_out?[0-6]?}

# Largest distance of clk from the middle of the south edge, in microns
set target(clock_pin_window) 5.0

# The south scan ports of chains 0 to 6 under the sevenths of the whole core
set target(south_scan_pins) core

# Placement density
# The metric array's six read ports overflowed the global routes in the
# centre when placed for timing alone at 0.65.
set target(place_density) 0.60
