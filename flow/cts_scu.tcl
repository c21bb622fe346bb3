# Top clock tree

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/flow_sdc.tcl
source $::env(FLOW_DIR)/report_stage.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl
source $::env(FLOW_DIR)/top_tree.tcl
set out $::env(OUT_DIR)

read_db $out/stitch.odb
read_flow_sdc
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set block [ord::get_db_block]

# Buffer the SRAMs' signal pins in the loop band, at its middle
set even_box [[$block findInst u_loop_trace.u_ram_even.u_macro] getBBox]
set odd_box [[$block findInst u_loop_trace.u_ram_odd.u_macro] getBBox]
buffer_sram_pins $sram_pin_buffer [expr {([$even_box yMax] + [$odd_box yMin]) / 2.0 / [$block getDbUnitsPerMicron]}]

# Take the SRAM clock pins off the clock net while the tree is built
set sram_pins [detach_sram_clocks]

# Lay the trunks from the lane gates along the corridor to each lane's clock pin
set trunk_nets {}
foreach lane $lane_instances {
  set sink [[$block findInst $lane] findITerm clk]
  lassign [build_trunk $sink $corridor_y $trunk_buffer_distance $trunk_buffer clock_trunk_$lane] count length
  lappend trunk_nets [[$sink getNet] getName]
  puts [format "cts: trunk to %s/clk, %.0f um with %d buffers" $lane $length $count]

  # Put a buffer right after the lane's branch gate, which would drive the trunk's first hop alone
  # Alone, lane 3's gate (sg13g2_slgcp_1) slewed 0.58 ns at slow over that hop, against the 0.5 ns
  # clock-path limit (run 017).
  set net [$sink getNet]
  set driver [$net getFirstOutput]
  while {[string match clock_trunk_* [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  insert_after $driver $trunk_buffer clock_gate_buffer_$lane
}

# Give each lane's stage 5 registers in the corridor a trunk of their own from the top's branch gate
# On the register tree they were clocked up to 0.7 ns after the top centre's registers, 1,500 um away.
# Each group hangs on a buffer amid its registers, which a trunk along the corridor feeds.
set corridor_top [expr {[[[$block findInst [lindex $lane_instances 0]] getBBox] yMin]}]
foreach lane $lane_instances {
  set box [[$block findInst $lane] getBBox]
  set clocks {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $corridor_top && $x >= [$box xMin] && $x < [$box xMax]} {
      lappend clocks $clock
    }
  }
  if {![llength $clocks]} {
    error "cts: no stage 5 registers found under $lane"
  }
  set net [[lindex $clocks 0] getNet]
  set sum_x 0.0
  set sum_y 0.0
  foreach clock $clocks {
    if {[$clock getNet] ne $net} {
      error "cts: the stage 5 registers under $lane are on more than one clock net"
    }
    lassign [[$clock getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $clocks]
  set buffer [place_new_cell $trunk_buffer stage_clock_$lane [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  set leaf [odb::dbNet_create $block stage_clock_${lane}_net]
  $leaf setSigType CLOCK
  foreach clock $clocks {
    $clock disconnect
    $clock connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf

  # Past the fanout limit, split the registers from west to east under leaf buffers of their own
  # Without the fence, placement can legalize more registers into the corridor under a lane than the
  # floorplan put there (ten under lane 2 in the first such layout).
  if {$count > $cts_cluster_size} {
    set chunks [expr {int(ceil(double($count) / $cts_cluster_size))}]
    set per_chunk [expr {int(ceil(double($count) / $chunks))}]
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $clocks]
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
      set members [lrange $sorted [expr {$chunk * $per_chunk}] [expr {($chunk + 1) * $per_chunk - 1}]]
      set chunk_x 0.0
      set chunk_y 0.0
      foreach clock $members {
        lassign [[$clock getInst] getLocation] x y
        set chunk_x [expr {$chunk_x + $x}]
        set chunk_y [expr {$chunk_y + $y}]
      }
      set chunk_buffer [place_new_cell $trunk_buffer stage_leaf_${lane}_$chunk \
        [expr {$chunk_x / [llength $members] / $dbu}] [expr {$chunk_y / [llength $members] / $dbu}]]
      set chunk_net [odb::dbNet_create $block stage_leaf_${lane}_${chunk}_net]
      $chunk_net setSigType CLOCK
      foreach clock $members {
        $clock disconnect
        $clock connect $chunk_net
      }
      [$chunk_buffer findITerm A] connect $leaf
      [$chunk_buffer findITerm X] connect $chunk_net
    }
    puts "cts: $count stage 5 registers under $lane split under $chunks leaf buffers"
  }
  lassign [build_trunk [$buffer findITerm A] $corridor_y $trunk_buffer_distance $trunk_buffer clock_trunk_stage_$lane] trunk_count length
  puts [format "cts: %d stage 5 registers under %s on a trunk of %.0f um with %d buffers" $count $lane $length $trunk_count]
}

# Give the registers right behind the top's branch gate, and those right behind the clock switch, buffers of their own
# The branch gate then drives only the heads of its sub-branches (clock gates, stage 5 trunks, the switch and
# this buffer), so each sub-branch gets a tree of its own and can be delayed against the others at its head.
split_registers [[[$block findInst u_scan_clocking.u_gate_top.u_cell] findITerm GCLK] getNet] clock_top_registers
split_registers [[[$block findInst u_apb_clock_switch.u_merge] findITerm X] getNet] clock_apb_registers

# Build the trees of every other clock net, below the free clock, the top branch and the switch
# The trunks are left out of the list, so the builder does not buffer them again.
set tree_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
      continue
    }
    if {[string match clock_trunk_* [$net getName]] || [string match stage_clock_* [$net getName]] \
        || [string match stage_leaf_* [$net getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set tree_nets [$net getName] 1
  }
}
clock_tree_synthesis -clk_nets [dict keys $tree_nets] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# Hold every clock driver to the fanout limit
split_clock_fanout $cts_cluster_size

# Clock the SRAMs from a buffer of their own on the register tree of the top branch, ahead of the registers
hang_srams_on_buffer $sram_pins $sram_clock_levels $sram_clock_buffer


estimate_parasitics -placement
detailed_placement {*}$placement_options
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Branch of a register: its branch gate, or apb behind the clock switch, or free ahead of the gates
proc branch_of {pin} {
  set ::through_switch 0
  set source [clock_source [sta::sta_to_db_pin $pin]]
  if {$source eq ""} {
    return free
  }
  return [expr {$::through_switch ? "apb" : [lindex [split $source .] end-1]}]
}

proc clock_source {clock_pin} {
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set net [[$source findITerm A] getNet]
    } elseif {[$source getName] in $::branch_sources} {
      return [$source getName]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[$source getName] eq "u_apb_clock_switch.u_merge"} {
      set ::through_switch 1
      set net [[$source findITerm B] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc branch_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      set branch [branch_of $pin]
      dict for {corner time} $corners {
        dict lappend found $branch $corner $time
      }
    }
  }
  set means {}
  dict for {branch corners} $found {
    foreach {corner time} $corners {
      dict lappend sums $branch,$corner $time
    }
  }
  dict for {key times} $sums {
    lassign [split $key ,] branch corner
    dict set means $branch $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach lane $::lane_instances {
    set vertex [lindex [[get_pins $lane/clk] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        dict set means $lane $corner [expr {$time + [lane_tree_latency $corner]}]
      }
    }
  }
  return $means
}
set branch_sources [lmap gate $branch_gates {set gate u_scan_clocking.$gate.u_cell}]
set lane_gates [dict create u_lane0 u_gate_lane0 u_lane1 u_gate_lane1 u_lane2 u_gate_lane2 u_lane3 u_gate_lane3]

proc report_branches {stage} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend times [list [branch_of $pin] $corner] $time
      }
    }
  }
  foreach key [lsort [dict keys $times]] {
    lassign $key branch corner
    if {$branch eq "free"} {
      continue
    }
    set values [dict get $times $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%s: branch %s at %s, %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $stage $branch $corner \
      [llength $values] [expr {1e9 * $low}] [expr {1e9 * $high}] [expr {1e9 * [tcl::mathop::+ {*}$values] / [llength $values]}] [expr {1e9 * ($high - $low)}]]
  }
  dict for {branch corners} [branch_latencies] {
    if {[string match u_lane* $branch]} {
      dict for {corner time} $corners {
        puts [format "%s: branch %s at %s, clock pin plus own tree %.3f ns" $stage $branch $corner [expr {1e9 * $time}]]
      }
    }
  }
}
report_branches tree

report_sub_branches tree

# Balance the sub-branches of the top branch against each other
balance_top_branch $balance_tolerance 8
report_branches gated
report_sub_branches gated

# Delay the early branches at their gates towards the latest branch at the slow corner
# The target is fixed at the start, so a branch that overshoots it does not move the others.
set means [branch_latencies]
set target 0.0
dict for {branch corners} $means {
  if {$branch ni {free apb}} {
    set target [expr {max($target, [dict get $corners slow])}]
  }
}
puts [format "cts: branches balanced to %.3f ns at the slow corner" [expr {1e9 * $target}]]
for {set round 0} {$round < 40} {incr round} {
  set added 0
  dict for {branch corners} [branch_latencies] {
    if {$branch in {free apb}} {
      continue
    }
    set short [expr {$target - [dict get $corners slow]}]
    if {$short <= $balance_tolerance} {
      continue
    }
    set gate [expr {[dict exists $lane_gates $branch] ? [dict get $lane_gates $branch] : $branch}]
    set cell [expr {$short > 0.6e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set name clock_delay_${gate}_$round
    insert_after [[$block findInst u_scan_clocking.$gate.u_cell] findITerm GCLK] $cell $name
    puts [format "cts: %s %.3f ns early, %s added" $branch [expr {1e9 * $short}] $cell]
    incr added
  }
  if {!$added} {
    break
  }
  detailed_placement {*}$placement_options
  estimate_parasitics -placement
}
report_branches balanced
report_sub_branches balanced

# Read the constraints again, so that the port delays count from the balanced registers' mean arrival
read_flow_sdc

# Legalize, then repair setup and hold at both corners around the balanced tree
# Its cells stay FIRM from here on, so that no later legalization (the test-mode repair, global route) moves a
# delay cell away from its pin and undoes the balance.
puts "cts: [hold_clock_cells FIRM] clock drivers held in place"
detailed_placement {*}$placement_options
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,clone,split" -repair_tns 100
if {[remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,clone" -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement {*}$placement_options
optimize_mirroring
check_placement -verbose
global_connect

# Route the wires from the last lane's scan outputs to their port buffers at three times the spacing
# The lane's scan outputs leave its east edge 300 um above the corridor rows that hold the port buffers. Routed
# side by side down the end channel, two of them carried 0.09 pF and missed the scan_out budget by 0.10 ns in
# the first routed top; the same wires with free tracks beside them carried 0.07 pF.
create_ndr -name scan_port_spacing -spacing {Metal2:Metal5 *3} -width {Metal2:Metal5 *1}
set spaced 0
foreach iterm [[$block findInst [lindex $lane_instances end]] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match scan_out* [[$iterm getMTerm] getName]]} {
    continue
  }
  assign_ndr -ndr scan_port_spacing -net [$net getName]
  incr spaced
}
puts "cts: $spaced scan output wires of [lindex $lane_instances end] at three times the spacing"

estimate_parasitics -placement
report_branches cts
report_sub_branches cts
report_port_skew cts
report_branch_spacing cts
report_clock_slew cts
report_clock_arrivals cts
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner slow -path_delay max -through [get_pins u_loop_trace.u_ram_*.u_macro/A_DOUT*] -group_path_count 3 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_stage cts

write_db $out/cts.odb
