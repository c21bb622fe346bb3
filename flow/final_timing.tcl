# Final timing

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/flow_sdc.tcl
source $::env(FLOW_DIR)/report_stage.tcl
set out $::env(OUT_DIR)

# Time the final database on its views' parasitics, which are sign-off's
read_db $out/final.odb
set ::clock_tree_built 1
read_flow_sdc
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
