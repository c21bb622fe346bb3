# Final database and netlist

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/flow_sdc.tcl
source $::env(FLOW_DIR)/report_stage.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(FINAL_FROM).odb
set ::clock_tree_built 1
read_flow_sdc
global_connect

# Write the database and the DEF ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "final: wrote $out/final.odb, final.def and final.v from $::env(FINAL_FROM).odb"
