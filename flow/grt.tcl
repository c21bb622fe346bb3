# Global routing and repair

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/flow_sdc.tcl
source $::env(FLOW_DIR)/report_stage.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl
set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $out/cts.odb
set ::clock_tree_built 1
read_flow_sdc
# A level may tighten the slew limit of repair below the kit's, in the flow only
if {[info exists flow_max_transition]} {
  set_max_transition $flow_max_transition [current_design]
}
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Guard the nets across each hardened block's edge with a diode
# The block's abstract has no antenna values, so a long wire into one of its inputs, or out of one of
# its outputs to a gate, can break the rule in the GDS while the router's check passes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set guards 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $guarded_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets [lmap load [$net getITerms] {expr {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] ? $load : [continue]}}]
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      set diode [place_new_cell $antenna_diode antenna_guard_$guards [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      [$diode findITerm A] connect $net
      incr guards
    }
  }
}
if {$guards} {
  detailed_placement
  global_connect
  puts "grt: $guards diodes beside the hardened blocks' pins"
}

# Route globally; an overflow stops the stage
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion_grt.rpt -verbose
estimate_parasitics -global_routing
report_stage routed

# Repair slew and capacitance, then timing, on routed parasitics
# A level with grt_full_reroute set routes afresh after each repair instead of incrementally. On the top,
# the incremental route after repair_design's buffers ran for over 20 minutes without an end.
# A level can ask for a wider setup margin here than after the tree, for what routing adds beyond the estimate,
# and for options of its own
if {![info exists grt_setup_margin]} {
  set grt_setup_margin $setup_margin
}
if {![info exists repair_timing_options]} {
  set repair_timing_options {}
}
if {[info exists grt_full_reroute] && $grt_full_reroute} {
  repair_design {*}$repair_design_options
  detailed_placement {*}$placement_options
  global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100

  # Estimate from placement while the chains go, since their nets have no route until the next one
  estimate_parasitics -placement
  if {[remove_buffer_chains]} {
    detailed_placement {*}$placement_options
    global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion_buffer_chains.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,clone" -repair_tns 100
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement {*}$placement_options
  global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion_repair_timing.rpt
} else {
  global_route -start_incremental
  repair_design {*}$repair_design_options
  detailed_placement {*}$placement_options
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing

  global_route -start_incremental
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 {*}$repair_timing_options
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement {*}$placement_options
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_timing.rpt
}

# Route afresh and repair again, for as many rounds as the level asks, then route afresh once more
# On a crowded level the incremental route detours the repaired nets around all the others, up to five
# times their length, so each later round and the routes that detailed routing follows are whole routes.
if {![info exists grt_repair_rounds]} {
  set grt_repair_rounds 1
}
for {set round 2} {$round <= $grt_repair_rounds} {incr round} {
  global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion_round$round.rpt
  estimate_parasitics -global_routing
  report_stage round$round
  global_route -start_incremental
  repair_design {*}$repair_design_options
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 {*}$repair_timing_options
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement {*}$placement_options
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_round$round.rpt
}
if {$grt_repair_rounds > 1} {
  global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion_rerouted.rpt
  estimate_parasitics -global_routing
  report_stage rerouted
}

# Guard the level's long input port nets with a diode beside each gate they reach
# A port has no diffusion of its own in the level's layout, so sign-off counts the whole wire against the
# gate, while the router's check passes it (expect_data[24], 227 against 200 on Metal2 in run 015).
if {[info exists guard_port_length]} {
  global_route -start_incremental
  set port_guards 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      if {[$load isInputSignal] && abs($x - $port_x) + abs($y - $port_y) > $guard_port_length} {
        set diode [place_new_cell $antenna_diode port_guard_$port_guards $x $y]
        [$diode findITerm A] connect $net
        incr port_guards
      }
    }
  }
  detailed_placement {*}$placement_options
  global_connect
  global_route -end_incremental -congestion_report_file $out/reports/congestion_port_guards.rpt
  puts "grt: $port_guards diodes on long input port nets"
}

# Repair antennas with diodes
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill the rows ahead of detailed routing, with plain fill cells only
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_arrivals grt
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_stage grt

write_guides $out/route.guide
write_db $out/grt.odb

# Stop here if the layout is already lost
check_stage_floor grt
