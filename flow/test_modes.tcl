# Test-mode repair

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/report_stage.tcl
set out $::env(OUT_DIR)
set mode $::env(MODE)
set stage $::env(STAGE)

# Time the mode from its own constraints, in a session of its own
# The APB side runs on the late top branch in shift and capture, and the resets come straight from their pins
# there, so those paths are timed only in the test modes. OpenSTA cannot lay one mode's port delays over
# another's, so each mode gets a fresh session on the stage's database.
read_db $out/$stage.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc] $mode.sdc]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
estimate_parasitics -placement
report_stage ${mode}_before

# Repair setup, then hold, and legalize
# A level may ask the test modes for a wider margin than the functional repair's
if {[info exists test_mode_setup_margin]} {
  set setup_margin $test_mode_setup_margin
}
if {[info exists test_mode_hold_margin]} {
  set hold_margin $test_mode_hold_margin
}
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer" -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement {*}$placement_options
check_placement -verbose
global_connect
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_stage ${mode}_after

write_db $out/$stage.odb
