# Timing ECO on the routed database

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/flow_sdc.tcl
source $::env(FLOW_DIR)/report_stage.tcl
set out $::env(OUT_DIR)

read_db $out/route.odb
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
set block [ord::get_db_block]

# Time the routed layout on the parasitics extracted from it
read_spef -corner slow $out/spef/route_slow.spef
read_spef -corner fast $out/spef/route_fast.spef
report_stage before
report_checks -corner slow -path_delay max -group_path_count 10 -format end

# Note every instance and its master, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics, with the fill taken out to make room
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
if {![info exists repair_timing_options]} {
  set repair_timing_options {}
}
repair_timing -setup -setup_margin $setup_margin {*}$repair_timing_options

# Clock each register still short of the global-route margin later, through the level's skew buffers, where it has room
# Sizing can leave a path whose cells are all at their largest, and rerouting the repaired nets takes up to
# 0.1 ns back. The later clock takes the time from the paths that the register launches, so it needs 0.3 ns
# of setup there and 0.2 ns of hold at its inputs.
if {[info exists eco_skew_cells]} {
  set skew_margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : $setup_margin}]
  set registers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $skew_margin] {
    lappend registers [get_full_name [[$path pin] instance]]
  }
  set skewed 0
  foreach name [lsort -unique $registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $clock_pin]} {
      continue
    }
    set launched [find_timing_paths -path_delay max -from $clock_pin]
    set launched [expr {[llength $launched] ? [[lindex $launched 0] slack] : 1.0}]
    set held [find_timing_paths -path_delay min -to [get_pins $name/* -filter "direction == input"]]
    set held [expr {[llength $held] ? [[lindex $held 0] slack] : 1.0}]
    if {$launched < 0.3e-9 || $held < 0.2e-9} {
      puts [format "eco: %s left, %.3f ns launched and %.3f ns hold" $name [expr {1e9 * $launched}] [expr {1e9 * $held}]]
      continue
    }
    foreach cell $eco_skew_cells {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -buffer_name eco_skew_$skewed -net_name eco_skew_${skewed}_net
      incr skewed
    }
    puts [format "eco: %s clocked later, %.3f ns launched and %.3f ns hold before" $name [expr {1e9 * $launched}] [expr {1e9 * $held}]]
  }
  puts "eco: $skewed skew buffers"
}

repair_timing -hold -hold_margin $hold_margin
detailed_placement {*}$placement_options

# Reroute every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# Fill again, then route the changes in detail
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1

# Repair antennas on the rerouted nets, with the fill out of the way of the diodes
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $out/reports/eco_antennas.rpt

# Split each net that the diodes could not mend with a buffer halfway to its violating gate
# A diode placed beside the gate helps only if the router joins it below the long layer. On the top, six diodes
# beside an APB register were joined on Metal3 while its 330 um Metal2 run still broke the rule (run 025).
proc antenna_violations {report} {
  set stream [open $report]
  set net ""
  set pin ""
  set found {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
      dict set found [list $net $pin] 1
    }
  }
  close $stream
  return [dict keys $found]
}
proc find_iterm {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the antenna report"
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}
if {![info exists antenna_split_buffer]} {
  set antenna_split_buffer sg13g2_buf_2
}
set antenna_report $out/reports/eco_antennas.rpt
set violations [antenna_violations $antenna_report]
if {[llength $violations]} {
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  global_route -start_incremental
  set split 0
  foreach violation $violations {
    lassign $violation net_name pin_name
    set load [find_iterm $pin_name]
    set driver [[$load getNet] getFirstOutput]
    lassign [$load getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $antenna_split_buffer -net [[$load getNet] getName] \
      -load_pins [get_pins [string map {\\ ""} $pin_name]] -location [list $x $y] \
      -buffer_name antenna_split_$split -net_name antenna_split_${split}_net
    puts [format "eco: %s split halfway to %s, at %.1f %.1f um" $net_name $pin_name $x $y]
    incr split
  }
  detailed_placement {*}$placement_options
  global_route -end_incremental -congestion_report_file $out/reports/congestion_antenna_split.rpt
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $antenna_report
  if {[llength [antenna_violations $antenna_report]]} {
    error "eco: antenna violations remain after the split, see $antenna_report"
  }
}

# Count the router's markers
set markers 0
if {[file exists $out/reports/eco_drc.rpt]} {
  set report [open $out/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco: $markers router markers"

write_db $out/eco.odb
