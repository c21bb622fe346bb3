# Stage figures

proc report_stage {stage} {
  set lines {}
  foreach {corner side} {slow max slow min fast min} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL" || $scene eq ""} {
      continue
    }
    lappend lines [format "%s %s WNS %.3f ns, TNS %.3f ns at %s" $stage [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {1e9 * [sta::worst_slack_scene $scene $side]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}] $corner]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  lappend lines [format "%s cells %d, cell area %.0f um2" $stage $count $area]
  foreach line $lines {
    puts "$stage: [string range $line [expr {[string length $stage] + 1}] end]"
  }
}

# Clock arrival at the register clock pins, per clock and corner
# Pins can be grouped by a proc that names each pin's branch.
proc report_clock_arrivals {stage {branch_of ""}} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set branch $clock
      if {$branch_of ne ""} {
        set branch [$branch_of $pin]
      }
      dict for {corner time} $corners {
        dict lappend arrivals [list $branch $corner] $time
      }
    }
  }
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key branch corner
    set times [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s: clock %s at %s, %d pins, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $stage $branch $corner [llength $times] [expr {1e9 * $low}] [expr {1e9 * $high}] [expr {1e9 * $mean}] [expr {1e9 * ($high - $low)}]]
  }
}

# Stop the flow at a stage whose setup slack, outputs included, is below the level's floor for it
# A layout that misses by more at global route was not recovered by routing and the ECO (a rebuild of
# release 1.0 reached sign-off at -2.13 ns).
proc check_stage_floor {stage} {
  if {![dict exists $::stage_setup_floors $stage]} {
    return
  }
  set floor [dict get $::stage_setup_floors $stage]
  set slack [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  if {$slack < $floor} {
    error [format "%s: setup WNS %.3f ns at slow is below the stage's floor of %.3f ns, so the flow stops here" $stage $slack $floor]
  }
  puts [format "%s: setup WNS %.3f ns at slow, above the stage's floor of %.3f ns" $stage $slack $floor]
}
