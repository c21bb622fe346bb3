# Hold buffer area

set odb $::env(CHECK_DB)
set limit_pct 8.0
if {![file exists $odb]} {
  puts "hold-buffers: FAIL missing $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold-buffers: [$block getName] in $odb"

# Apply a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)]} {
  puts "hold-buffers: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Tell whether a cell's output drives a load
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

# Sort the standard cells: hold repair names its buffers holdN, and only it and the spare stage place delay cells
# A spare delay cell or buffer counts once a fix uses it, that is once its output drives a load. An unused one is tied off.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
array set spares {delay_area 0.0 delay_count 0 used_delay_area 0.0 used_delay_count 0 used_buffer_area 0.0 used_buffer_count 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [string match *fill* $master_name] || [string match *decap* $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [$inst getName] /] end]
  set delay [string match sg13g2_dlygate* $master_name]
  if {[string match spare_* $leaf]} {
    if {$delay} {
      set spares(delay_area) [expr {$spares(delay_area) + $area}]
      incr spares(delay_count)
      set kind delay
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set kind buffer
    } else {
      continue
    }
    if {[drives_load $inst]} {
      set spares(used_${kind}_area) [expr {$spares(used_${kind}_area) + $area}]
      incr spares(used_${kind}_count)
      dict incr hold_masters "$master_name (used spare)"
      puts "hold-buffers: used spare $kind [$inst getName]"
    }
  } elseif {[regexp {^hold[0-9]+$} $leaf] || $delay} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $master_name
  }
}
if {$cell_area <= 0} {
  puts "hold-buffers: FAIL no standard cell in $odb"
  exit 1
}
dict for {master_name count} $hold_masters {
  puts "hold-buffers: $count x $master_name"
}

# Show the share with every spare delay cell counted
set every_count [expr {$hold_count + $spares(delay_count) + $spares(used_buffer_count)}]
set every_area [expr {$hold_area + $spares(delay_area) + $spares(used_buffer_area)}]
puts [format "hold-buffers: %d hold cells with all %d spare delay cells, %.0f um2 of %.0f um2, %.2f%% (not judged)" \
  $every_count $spares(delay_count) $every_area $cell_area [expr {100.0 * $every_area / $cell_area}]]

# Judge the share with the used spares only
set used_count [expr {$spares(used_delay_count) + $spares(used_buffer_count)}]
set judged_count [expr {$hold_count + $used_count}]
set judged_area [expr {$hold_area + $spares(used_delay_area) + $spares(used_buffer_area)}]
set share [expr {100.0 * $judged_area / $cell_area}]
set text [format "%s %d hold cells with the %d used spares (%d delay cells, %d buffers), %.0f um2 of %.0f um2 standard cell area, %.2f%% (limit %.0f%%)" \
  [$block getName] $judged_count $used_count $spares(used_delay_count) $spares(used_buffer_count) $judged_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
  puts "hold-buffers: FAIL $text"
  exit 1
}
puts "hold-buffers: PASS $text"
