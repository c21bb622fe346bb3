# Top settings

set design keatite_scu
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set black_boxes {scu_lane}
# The lane's RTL is read for its ports, so its memory must be known too
set rtl_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sdc constraints/scu/func.sdc
set number_private_nets 1
set period_ps 7500

# Hardened lane views, from the lane's placed database until it is routed
set lane_views $::env(LANE_VIEWS)
set extra_lefs [list $lane_views/scu_lane.lef]
set extra_libs [list slow $lane_views/scu_lane_slow.lib typ $lane_views/scu_lane_typ.lib fast $lane_views/scu_lane_fast.lib]

# Floorplan
set utilization 0.50
set macro_halo 10.0
set min_side_strip 30.0
set ram_gap 60.0
set corridor_height 50.0
set north_strip_height 20.0
# The north strip's rows start one row above the lanes from 150 um west of their north pins, so that it
# offers four rows to their port buffers and diodes
set lane_north_halo 3.78
set port_row_reach 150.0
set channel_width 20.0

# Placement and routing
# The centre starts at 50% over its rows (logic block and loop band), and the placer spreads it to 0.60
set place_density 0.60
# Take out the rebuffer chains that placement repair strings on the loop filter's path (60 cells on one)
set place_remove_chains 1
# Routability-driven placement inflated the cells by 132% against the congestion of the corridor, which
# carries every horizontal top net past the lanes, and spread the loop logic to -6.7 ns
set place_options {-timing_driven}
set min_routing_layer Metal2
set max_routing_layer TopMetal1
