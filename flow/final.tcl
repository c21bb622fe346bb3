# Final database, netlist and extraction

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

# Extract with the kit's rules, spread to each corner's RC as sign-off does
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $out/views
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $out/views/${design}_$corner.spef
}

# Time the extracted layout at both corners
read_spef -corner slow $out/views/${design}_slow.spef
read_spef -corner fast $out/views/${design}_fast.spef
report_clock_arrivals final
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_stage final

# Stop ahead of the views and sign-off if the layout is already lost
check_stage_floor final
