# Functional ECO on the released routed database

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/eco_masters.tcl
source $::env(FLOW_DIR)/flow_sdc.tcl
source $::env(FLOW_DIR)/report_stage.tcl
set out $::env(OUT_DIR)
set release $::env(RELEASE_DIR)
file mkdir $out/reports $out/views $out/eco

read_db $release/final.odb
set ::clock_tree_built 1
read_flow_sdc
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
set db [ord::get_db]
set eco_max_fanout 8
set dbu [$block getDbUnitsPerMicron]

# Note every instance, its master and place, and every net's pins, to find what the ECO touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Count the loads on an output, diodes aside
proc output_loads {iterm} {
  global antenna_diode
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {$other ne $iterm && [[[$other getInst] getMaster] getName] ne $antenna_diode} {
      incr loads
    }
  }
  return $loads
}
proc drives_nothing {inst} {
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      incr loads [output_loads $iterm]
    }
  }
  return [expr {$outputs > 0 && $loads == 0}]
}

# Cells that drove nothing in the release (the clock tree's dummy loads) are not the ECO's to remove
set unloaded_before {}
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set unloaded_before [$inst getName] 1
  }
}

# Write the released netlist and the pin directions of every master
write_verilog $out/eco/start.v
write_master_pins $out/eco/masters.txt

# Find the patch and prove it against the patched synthesis
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
exec python3 $::env(FLOW_DIR)/eco_netlist.py --start $out/eco/start.v --synth $out/synth.v \
  --masters $out/eco/masters.txt --liberty $liberty --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 \
  --inserted-port scan_out* --inserted-pin u_lane*/scan_in* --work $out/eco/proofs \
  --out $out/eco/edits.tcl --report $out/reports/eco_netlist.txt >@ stdout 2>@ stderr

# Take the fill out and start the incremental route before any edit
remove_fillers
global_route -start_incremental

# Edits: new cells and nets first, pins with several candidate nets once the cells have a place
set new_cells {}
set new_registers {}
set choices {}
set clocked {}
proc eco_cell {name master} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  lappend new_cells $inst
}
proc eco_register {name master} {
  global new_registers
  eco_cell $name $master
  lappend new_registers $name
}
proc eco_net {name} {
  global block
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "eco: cannot create net $name"
  }
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
proc eco_connect {inst pin nets} {
  global choices
  set iterm [[find_inst $inst] findITerm $pin]
  if {[llength $nets] == 1} {
    $iterm connect [find_net [lindex $nets 0]]
  } else {
    lappend choices [list $iterm $nets]
  }
}
proc eco_reconnect {inst pin nets} {
  global reconnected reconnected_pins
  lappend reconnected_pins $inst/$pin
  set iterm [[find_inst $inst] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend reconnected [$old getName]
    $iterm disconnect
  }
  eco_connect $inst $pin $nets
}
proc eco_clock {inst nets} {
  global clocked
  lappend clocked [list [find_inst $inst] $nets]
}
set reconnected {}
set reconnected_pins {}
source $out/eco/edits.tcl
puts "eco: [llength $new_cells] new cells, [llength $new_registers] new registers, [llength $reconnected] inputs reconnected"

# Place each new cell at the mean of the placed cells it joins, repeating for cells that join only new ones
proc joined_centre {inst} {
  global placed
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lassign [dict get $placed [$other_inst getName]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  return [list $count $sum_x $sum_y]
}
proc place_new_cells {} {
  global block new_cells placed
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set left $new_cells
  for {set round 0} {$round < 20 && [llength $left]} {incr round} {
    set next {}
    set found {}
    foreach inst $left {
      lassign [joined_centre $inst] count sum_x sum_y
      if {$count == 0} {
        lappend next $inst
        continue
      }
      dict set found $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
    dict for {inst point} $found {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] $point
    }
    set left $next
  }
  if {[llength $left]} {
    error "eco: [llength $left] new cells join no placed cell"
  }
}
place_new_cells

# Join each pin with several candidates to the nearest that has room for another load, and each new register to the nearest free-running clock leaf with room
proc distance_to {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}
proc net_distance {net inst} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [distance_to $driver $inst]
  }
  set best 1e18
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance_to $iterm $inst])}]
  }
  return $best
}
foreach choice $choices {
  lassign $choice iterm names
  set inst [$iterm getInst]
  set best ""
  set best_distance 1e18
  foreach name $names {
    set net [find_net $name]
    set distance [net_distance $net $inst]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $eco_max_fanout} {
      set distance [expr {$distance + 1e12}]
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
foreach clock $clocked {
  lassign $clock inst names
  set best ""
  set best_distance 1e18
  foreach name $names {
    set net [find_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] - 1 >= $cts_cluster_size} {
      continue
    }
    if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }

    # Only a leaf: every load a register's clock pin, or one of the tree's dummy loads
    set leaf 1
    foreach iterm [$net getITerms] {
      set load_master [[[$iterm getInst] getMaster] getName]
      if {$iterm eq $driver || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match *gcp* $load_master]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }
    set distance [distance_to $driver $inst]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts [format "eco: %s clocked from %s, %.0f um from its buffer" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
place_new_cells

# Remove the cells that drive nothing any more, with their diodes
set removed {}
for {set pass 0} {$pass < 100} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    if {![dict exists $unloaded_before [$inst getName]] && [drives_nothing $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend reconnected [$net getName]
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend removed [[$other getInst] getName]
            odb::dbInst_destroy [$other getInst]
          }
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells removed as dead"
set stream [open $out/reports/eco_removed.txt w]
puts $stream [join [lsort $removed] "\n"]
close $stream

# Write the removed cells as the sign-off configuration's exceptions to a frozen placement
set stream [open $out/frozen_except.toml w]
puts $stream "# Generated by flow/eco_functional.tcl (make eco-frozen-lists): the cells that the ECO removed as dead"
puts $stream "\[frozen\]"
puts $stream "except = \["
foreach name [lsort $removed] {
  puts $stream "  '$name',"
}
puts $stream "\]"
close $stream

# Put each new register in a chain of its own, ahead of the chain neighbour that lengthens the chain least
proc centre_of {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set chains {}
if {[llength $new_registers]} {
  set stream [open $release/views/chains.txt]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain (\d+) in (\S+) out (\S+) length \d+ lockup (\S+) clock (\S+) enable (\S+)} $line -> index in_port out_port lockup clock enable]} {
      lappend chains [dict create index $index in $in_port out $out_port flops {} lockup $lockup clock $clock enable $enable]
    } elseif {[regexp {^  (\S+)$} $line -> flop]} {
      set chain [lindex $chains end]
      dict lappend chain flops $flop
      lset chains end $chain
    }
  }
  close $stream
  if {[llength $chains] != $chain_count || [llength $new_registers] > $chain_count} {
    error "eco: [llength $chains] released chains and [llength $new_registers] new registers, for $chain_count chains"
  }

  # Cost of each register in each chain: the extra length at its best place
  set costs {}
  foreach name $new_registers {
    set point [centre_of $name]
    foreach chain $chains {
      set flops [dict get $chain flops]
      set best_cost 1e18
      set best_position 0
      for {set position 1} {$position <= [llength $flops]} {incr position} {
        set previous [centre_of [lindex $flops [expr {$position - 1}]]]
        set following [centre_of [expr {$position < [llength $flops] ? [lindex $flops $position] : [dict get $chain lockup]}]]
        set cost [expr {[point_distance $previous $point] + [point_distance $point $following] - [point_distance $previous $following]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best_position $position
        }
      }
      lappend costs [list $best_cost $name [dict get $chain index] $best_position]
    }
  }

  # Take the cheapest pairs first, one register a chain
  set taken_registers {}
  set taken_chains {}
  foreach entry [lsort -real -index 0 $costs] {
    lassign $entry cost name index position
    if {$name in $taken_registers || $index in $taken_chains} {
      continue
    }
    lappend taken_registers $name
    lappend taken_chains $index
    set chain [lindex $chains $index]
    set flops [dict get $chain flops]
    set previous [find_inst [lindex $flops [expr {$position - 1}]]]
    set following [expr {$position < [llength $flops] ? [find_inst [lindex $flops $position]] : [find_inst [dict get $chain lockup]]}]
    set following_pin [expr {$position < [llength $flops] ? "SCD" : "D"}]
    set register [find_inst $name]

    # Shift into the register from its predecessor, and out of it into the follower
    set shift_net [[$following findITerm $following_pin] getNet]
    lappend reconnected [$shift_net getName]
    [$following findITerm $following_pin] disconnect
    [$register findITerm SCD] connect $shift_net
    [$following findITerm $following_pin] connect [[$register findITerm Q] getNet]
    [$register findITerm SCE] connect [[$previous findITerm SCE] getNet]
    dict set chain flops [linsert $flops $position $name]
    lset chains $index $chain
    puts [format "eco: %s in chain %d after %s, %.0f um more chain" $name $index [$previous getName] [expr {$cost / double($dbu)}]]
  }
  write_chains $out/views/chains.txt $::env(LEVEL) $design $chains
} else {
  file copy -force $release/views/chains.txt $out/views/chains.txt
}

# Every input of a new cell must be driven
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Legalize the new cells around released cells that stay where they are
proc hold_released {status} {
  global block before
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus $status
    }
  }
}
hold_released LOCKED
detailed_placement {*}$placement_options
hold_released PLACED

# Split each net that the new loads took past the fanout limit, the new loads and the farthest old ones behind a buffer
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$driver eq "NULL" || $count <= $eco_max_fanout} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [llength [dict get $pins_before $name]] - 1 >= $count} {
    continue
  }
  set ranked {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set fresh [expr {![dict exists $before [$inst getName]] || "[$inst getName]/[[$iterm getMTerm] getName]" in $reconnected_pins}]
    lappend ranked [list [expr {$fresh ? 1e18 : [distance_to $driver $inst]}] $iterm]
  }
  set moved {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$count - [llength $moved] + 1 <= $eco_max_fanout && [llength $moved] > 0} {
      break
    }
    set iterm [lindex $entry 1]
    lappend moved [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $name] -load_pins $moved \
    -buffer_name eco_fanout_$split -net_name eco_fanout_${split}_net
  puts "eco: $name had $count loads, [llength $moved] moved behind eco_fanout_$split"
  incr split
}

# Mend hold at the inputs that the ECO gave new paths, with delay cells ahead of each short input
# Released nets keep their extracted parasitics and new nets have none, which reads hold short, not long.
read_spef -corner slow $release/views/${design}_slow.spef
read_spef -corner fast $release/views/${design}_fast.spef
set hold_pins {}
foreach name $new_registers {
  lappend hold_pins $name/D $name/SCD
}
foreach chain $chains {
  set flops [dict get $chain flops]
  foreach name $new_registers {
    set position [lsearch -exact $flops $name]
    if {$position >= 0} {
      lappend hold_pins [expr {$position + 1 < [llength $flops] ? "[lindex $flops [expr {$position + 1}]]/SCD" : "[dict get $chain lockup]/D"}]
    }
  }
}
foreach name $reconnected_pins {
  lappend hold_pins $name
}
set delay_cell sg13g2_dlygate4sd3_1
set delays 0
foreach pin_name [lsort -unique $hold_pins] {
  for {set round 0} {$round < 4} {incr round} {
    set pin [get_pins $pin_name]
    set paths [find_timing_paths -to $pin -path_delay min -corner fast]
    if {![llength $paths]} {
      break
    }
    set slack [expr {1e9 * [[lindex $paths 0] slack]}]
    set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
    set setup [expr {[llength $setup_paths] ? 1e9 * [[lindex $setup_paths 0] slack] : 10.0}]
    if {$slack >= $hold_margin} {
      break
    }
    if {$setup < 1.0} {
      puts [format "eco: %s hold %.3f ns left, setup %.3f ns" $pin_name $slack $setup]
      break
    }
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold_$delays -net_name eco_hold_${delays}_net
    puts [format "eco: %s hold %.3f ns, setup %.3f ns, delay cell eco_hold_%d" $pin_name $slack $setup $delays]
    incr delays
  }
}
puts "eco: $delays delay cells for hold"
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst getName] ni [lmap cell $new_cells {$cell getName}]} {
    lappend new_cells $inst
  }
}
hold_released LOCKED
detailed_placement {*}$placement_options
hold_released PLACED

# Reroute every net whose pins changed
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name $reconnected {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $out/reports/congestion_functional.rpt

# Fill again, then route the changes in detail
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/reports/functional_drc.rpt -verbose 1

# Repair antennas on the rerouted nets, with the fill out of the way of the diodes
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/reports/functional_drc.rpt -verbose 1
}
if {[check_antennas -report_file $out/reports/functional_antennas.rpt]} {
  error "eco: antenna violations remain, see $out/reports/functional_antennas.rpt"
}

# Count what changed against the release
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set gone 0
dict for {name record} $before {
  if {[lindex $record 0] ni $fill_cells && [$block findInst $name] eq "NULL"} {
    incr gone
  }
}
set markers 0
if {[file exists $out/reports/functional_drc.rpt]} {
  set report [open $out/reports/functional_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco: $added cells added, $gone removed, $resized resized, $moved moved, [dict size $touched] nets rerouted, $markers router markers"
if {$moved > 0} {
  error "eco: $moved released cells moved"
}

write_db $out/functional.odb
