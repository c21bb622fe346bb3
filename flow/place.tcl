# Placement

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl
set out $::env(OUT_DIR)

read_db $out/pdn.odb
read_sdc $sdc
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Keep clock gates and special cells to the wrappers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Pad every cell where the level asks, to spread dense logic for the router
if {[info exists place_padding]} {
  set_placement_padding -global -left $place_padding -right $place_padding
}

# Blockages that a floorplan lists under the block property global_placement_blockages hold only while
# global placement runs
proc get_global_placement_blockages {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] global_placement_blockages]
  if {$property eq "NULL"} {
    return {}
  }
  return [$property getValue]
}
proc lift_blockage {box} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set bbox [$blockage getBBox]
    if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $box && ![$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
      puts "place: blockage $box lifted after global placement"
      return
    }
  }
  error "place: no hard blockage at $box to lift after global placement"
}

# Place globally with the level's options
# PLACE_PERTURB adds options for a rebuild that checks how much the layout depends on its placement.
if {[info exists ::env(PLACE_PERTURB)]} {
  lappend place_options {*}$::env(PLACE_PERTURB)
  puts "place: global placement perturbed with $::env(PLACE_PERTURB)"
}
global_placement -density $place_density {*}$place_options
estimate_parasitics -placement

# Lift the blockages that the level's floorplan set for global placement alone
foreach box [get_global_placement_blockages] {
  lift_blockage $box
}

# Lift the fences once the cells are placed inside them
# Repair buffers join no group, and the resizer failed on a fenced net (RSZ-2008).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# Legalize, and join the new cells' supplies
detailed_placement
estimate_parasitics -placement

# Repair setup with placement parasitics, then legalize again
# Hold waits for the clock tree.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"

# Undo rebuffer chains, then repair again without new buffers, where the level asks for it
if {[info exists place_remove_chains] && $place_remove_chains && [remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -sequence "sizeup,swap,clone"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one
report_design_area
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 3 -format end
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "place: setup WNS %.3f ns, TNS %.3f ns at the slow corner" \
  [expr {1e9 * [sta::worst_slack_scene $slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "place: hold WNS %.3f ns, TNS %.3f ns at the fast corner, with ideal clocks" \
  [expr {1e9 * [sta::worst_slack_scene $fast min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose -unconstrained_endpoints > $out/place_check_setup.txt

write_db $out/place.odb
