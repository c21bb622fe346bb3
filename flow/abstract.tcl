# Block views

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set views $out/abstract
file mkdir $views

read_db $out/place.odb

# Time the ports without the budget's driving cell, which the top's own drivers replace
set ::views_without_drivers 1
read_sdc $sdc
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "abstract: wrote $views/${design}_$corner.lib"

# Write the abstract once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "abstract: wrote $views/$design.lef"
}
