# Lane back-end settings

# Scan
set chain_count 8
set lockup_clock clk
set scan_enable_port scan_en
# Case analysis taken off in the flow, so that shift paths are timed and repaired beside the functional ones
set free_scan_pins {}

# The lower SRAM, which nets between the logic band and the pin channel must go round
set crossing_block *u_ram_edge.u_macro

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# The SRAMs' inputs kept over 2.3 ns of setup on the routed lane while their read paths and A_DIN hold missed,
# so their clock pins hang above the leaves. The upper SRAM's read data goes round the lower one, so it
# hangs a level higher.
set sram_clock_levels {*u_ram_capture.u_macro 3 * 2}
set setup_margin 0.05
set hold_margin 0.05
# Slew that the tree keeps at clock gate outputs at slow, under the SDC's 0.5 ns clock-path limit
set clock_slew_target 0.45

# Routing
set signal_layers Metal2-Metal5
# Metal3 and Metal5 carry the crowded bands' horizontal runs to the channel mouths: at 0.35 and 0.15 global
# route sent read-mux nets up to five times their length around them.
set layer_adjustments {Metal2 0.45 Metal3 0.25 Metal4 0.2 Metal5 0.1}
set antenna_diode sg13g2_antennanp
# Input port nets longer than this get a diode beside each gate, in um
set guard_port_length 150.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Repair setup at global route to this margin, for the routed detours that the estimate still misses,
# and repair again on fresh whole routes
set grt_setup_margin 0.15
set grt_repair_rounds 3
# Detailed routing starts only above this register setup slack at global route
# Now that the estimates are fitted to extraction, the ECO after routing is left only the last few paths.
set stage_setup_floors {grt -0.5 final -0.1}
set route_setup_floor -0.10

# Views
set view_free_ports {scan_en}
set guarded_blocks {}
# Options of repair_design after stitching and after global routing
# The margins keep the SRAM outputs under their 64 fF limit once routed. A wire length cap of 250 um
# instead added repeaters at the channel mouths and overflowed the global route (157).
set repair_design_options {-slew_margin 20 -cap_margin 20}
# Slew limit of the flow's repair, under the kit's 2.51 ns: nand3, nand4, a221oi and a22oi come only at size 1,
# and one of them driving a long wire to the side channel (1.7 ns of slew, 0.14 pF) needs a buffer, which only
# a slew limit asks repair_design for.
set flow_max_transition 1.25
# Options of repair_timing on routed parasitics: no buffer removal, which would rejoin a channel pair over the block
set repair_timing_options {-skip_buffer_removal}
set placement_options {}
# Slew and capacitance margin, in percent, of the ECO's repair on extracted parasitics
set eco_design_margin 15
# Buffers that the ECO puts in series on the clock pin of a register still short of setup, about 0.2 ns at slow
set eco_skew_cells {sg13g2_buf_4 sg13g2_buf_4}
