# Hand-off timing of one mode at one corner

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
set out $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(TIMING_OUT)
file mkdir $reports

# Read the final database
set database $out/final.odb
if {![file exists $database]} {
  puts "timing: FAIL missing $database"
  exit 1
}
read_db $database

# Extract afresh as sign-off does, at nominal resistance with the capacitance spread to the corner
# TIMING_SPEF names another extraction to time instead, such as one with the fill.
set factors {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $factors $corner]} {
  puts "timing: FAIL no capacitance factor for corner $corner"
  exit 1
}
set factor [dict get $factors $corner]
if {[info exists ::env(TIMING_SPEF)]} {
  set spef $::env(TIMING_SPEF)
  if {![file exists $spef]} {
    puts "timing: FAIL missing $spef"
    exit 1
  }
} else {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  set spef $reports/${design}_$corner.spef
  write_spef $spef
}
read_spef $spef
puts "timing: read $spef"

# Read the mode's constraints as sign-off does, with the built tree's latencies
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc] $mode.sdc]
set_propagated_clock [all_clocks]
puts "timing: $design, mode $mode, corner $corner"

# Sum up each check
set summary {}
foreach {check side} {setup max hold min} {
  # Keep the formatted slack a string, since expr would turn 0.050 back into 0.05
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    set worst none
  } else {
    set worst [format %.3f [sta::time_sta_ui $worst]]
  }
  set total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  set failing [sta::endpoint_violation_count $side]
  puts "timing: $check worst $worst ns, total $total ns, $failing failing endpoints"
  lappend summary $worst $total $failing
}

# Write the slack summary and the worst paths of each check
set report $reports/${mode}_$corner.rpt
set stream [open $report w]
puts $stream "$design, mode $mode, corner $corner, [file tail $spef] (capacitance times $factor)"
puts $stream [format "%-6s %10s %12s %10s" check "worst ns" "total ns" failing]
foreach check {setup hold} offset {0 3} {
  lassign [lrange $summary $offset [expr {$offset + 2}]] worst total failing
  puts $stream [format "%-6s %10s %12s %10s" $check $worst $total $failing]
}
close $stream
sta::redirect_file_append_begin $report
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 20 -format end
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 3
}
sta::redirect_file_end
puts "timing: wrote $report"
puts "timing: RESULT $::env(LEVEL) $mode $corner [join $summary { }]"
