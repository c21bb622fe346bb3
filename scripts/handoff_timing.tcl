# Hand-off timing of one mode at one corner

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
set out $::env(OUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(TIMING_OUT)
file mkdir $reports

# Read the final database with its own extraction at this corner, or with another one that TIMING_SPEF names
set spef $out/views/${design}_$corner.spef
if {[info exists ::env(TIMING_SPEF)]} {
  set spef $::env(TIMING_SPEF)
}
foreach file [list $out/final.odb $spef] {
  if {![file exists $file]} {
    puts "timing: FAIL missing $file"
    exit 1
  }
}
read_db $out/final.odb
read_spef $spef

# Read the mode's constraints as sign-off does, with the built tree's latencies
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc] $mode.sdc]
set_propagated_clock [all_clocks]
puts "timing: $design, mode $mode, corner $corner"

# Sum up each check
set summary {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set worst [expr {$worst > 1e20 ? "none" : [format %.3f [sta::time_sta_ui $worst]]}]
  set total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  set failing [sta::endpoint_violation_count $side]
  puts "timing: $check worst $worst ns, total $total ns, $failing failing endpoints"
  lappend summary $worst $total $failing
}

# Write the slack summary and the worst paths of each check
set report $reports/${mode}_$corner.rpt
set stream [open $report w]
puts $stream "$design, mode $mode, corner $corner, [file tail $spef]"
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
