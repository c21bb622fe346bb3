# Top back-end settings

# Scan
set chain_count 8
set chain_clock_sources {u_scan_clocking.u_gate_top.u_cell u_apb_clock_switch.u_merge}
set lockup_gate u_scan_clocking.u_gate_top.u_cell
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set segment_after u_lane1
set segment_before u_lane2
set unit_chain_order {u_lane0 u_lane1 top u_lane2 u_lane3}
set scan_enable_port scan_en
# Case analysis taken off in the flow, so that shift paths are timed and repaired beside the functional ones
set free_scan_pins {scan_enable_reg/Q}

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set setup_margin 0.05
# The test-mode sessions repair setup to a wider margin. Timed flat, the port budgets count from a mean that
# includes the lanes' port registers, later than the top's own, and a test-mode APB input path that the top met
# missed by 0.047 ns flat (run 017). A margin of 0.15 ns for every stage instead pushed repair cells into the
# north strip, and a port buffer of lane 3 ended 1 mm from its pin (capture_data at -0.36 ns). With 0.25 ns
# the same kind of path missed flat by 0.116 ns after routing (run 019), where the flat mean lay 0.36 ns after
# the top's own.
set test_mode_setup_margin 0.5
# Hold in the test modes gets no repair after the tree, so it starts with room for what routing takes
# At the functional margin, pwdata into the APB bridge's held write data ended at +0.007 ns at fast (run 020),
# and at 0.1 ns at +0.024 ns. At 0.2 ns it ended at +0.118 ns, but the scan paths took 641 hold cells, 7.37% of
# the top's cell area against the 8% limit (run 025).
set test_mode_hold_margin 0.1
set hold_margin 0.03

# Routing
set signal_layers Metal2-TopMetal1
# The lane's values: lower ones let global route pass a centre that detailed routing could not finish
set layer_adjustments {Metal2 0.45 Metal3 0.25 Metal4 0.2 Metal5 0.1 TopMetal1 0.1}
set antenna_diode sg13g2_antennanp
set antenna_split_buffer sg13g2_buf_2
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stage_setup_floors {grt -0.5 final -0.1}
set route_setup_floor -0.15
set grt_full_reroute 1

# Views
set view_free_ports {scan_en}
set branch_gates {u_gate_lane0 u_gate_lane1 u_gate_top u_gate_lane2 u_gate_lane3}
set balance_tolerance 0.05e-9
set guarded_blocks {scu_lane}
# Repair buffers every wire over 1,000 um. Without a cap, the test and chain nets between the centre and the
# lanes ran up to 1,500 um unbuffered, and the router's antenna repair hung nine diodes on the scan enable's,
# past the fanout limit. A cap of 400 um on the stacked floorplan added 759 buffers at global route, dropped
# up to 890 um away, and the route after them overflowed.
set repair_design_options {-max_wire_length 1000}
set trunk_buffer_distance 300
set trunk_buffer sg13g2_buf_8
# The loop trace SRAMs' clock: a buffer of their own, fed two buffers above the nearest register leaf
# Fed three buffers above, the SRAMs were clocked 0.72 ns ahead of the top's latest register at slow, and with
# one register clocked later by the ECO the top branch spread 0.837 ns against its 0.8 ns window (run 018).
set sram_clock_levels 2
set sram_clock_buffer sg13g2_buf_8
# The SRAMs' signal pins: a buffer each in the loop band
set sram_pin_buffer sg13g2_buf_2
set corridor_y 28.0
# Legalization reach: repair can drop a buffer over a lane, half a lane's width from the nearest row
set placement_options {-max_displacement {1000 200}}
# Slew and capacitance margin, in percent, of the ECO's repair on extracted parasitics
set eco_design_margin 15
# Buffers that the ECO puts in series on the clock pin of a register still short of setup, about 0.2 ns at slow
# Without them answer_data missed by 0.05 ns behind the loop trace SRAM's read in the first routed top
set eco_skew_cells {sg13g2_buf_4 sg13g2_buf_4}
