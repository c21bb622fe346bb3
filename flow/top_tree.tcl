# Top branch tree

# Earliest and latest register of a lane's own tree behind its clock pin, from its timing view, in seconds
proc lane_tree_paths {corner} {
  set stream [open $::env(LANE_VIEWS)/scu_lane_$corner.lib]
  set text [read $stream]
  close $stream
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "cts: no ${side}_clock_tree_path in the lane's $corner view"
    }
    lappend values [expr {$value * 1e-9}]
  }
  return $values
}

# A lane's own tree latency, taken at the middle of its registers so that they centre on the top's mean
proc lane_tree_latency {corner} {
  lassign [lane_tree_paths $corner] low high
  return [expr {($low + $high) / 2}]
}

# Name the part of the clock tree that a clock pin hangs on
# Returns the branch (a branch gate, apb behind the clock switch, or free) and, inside it, the first clock gate
# or stage 5 buffer above the pin, or direct when only tree buffers lie between the pin and its branch gate.
proc sub_branch {pin} {
  set net [$pin getNet]
  set sub ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list free free]
    }
    set source [$driver getInst]
    set name [$source getName]
    set master [[$source getMaster] getName]
    if {$name in $::branch_sources} {
      if {$sub eq ""} {
        set sub direct
      }
      return [list [lindex [split $name .] end-1] $sub]
    } elseif {$name eq "u_apb_clock_switch.u_merge"} {
      return [list apb [expr {$sub eq "" ? "apb" : "apb $sub"}]]
    } elseif {[string match stage_clock_* $name] && $sub eq ""} {
      set sub $name
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[[$source getMaster] findMTerm GCLK] ne "NULL"} {
      if {$sub eq ""} {
        set sub $name
      }
      set net [[$source findITerm CLK] getNet]
    } else {
      return [list free free]
    }
  }
  return [list free free]
}

# Arrival of clk at every register and SRAM clock pin of the top, grouped by branch and sub-branch
# Returns {{branch sub} {corner {seconds ...}}}, each time the mean of the early and late rising arrival.
proc top_arrivals {} {
  sta::worst_slack_cmd max
  set pins [sta::all_registers -clock_pins]
  foreach sram [get_cells -filter "ref_name =~ RM_*" *] {
    lappend pins [get_pins [get_full_name $sram]/A_CLK]
  }
  # Visit the pins by name: their handles' text holds memory addresses, and sorting by it made the balancing
  # insert its delay cells in a different order in each run (the clean rebuild of release 1.0 differed from here on).
  set by_name {}
  foreach pin $pins {
    dict set by_name [get_full_name $pin] $pin
  }
  set found {}
  foreach name [lsort [dict keys $by_name]] {
    set pin [dict get $by_name $name]
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL" || ([$master isBlock] && [$master findMTerm A_CLK] eq "NULL")} {
      continue
    }
    lassign [sub_branch $iterm] branch sub
    if {[$master isBlock]} {
      set sub sram
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
      continue
    }
    dict for {corner time} [dict get $times clk] {
      dict lappend found [list $branch $sub] $corner $time
    }
  }
  set result {}
  dict for {group pairs} $found {
    foreach {corner time} $pairs {
      dict lappend result $group,$corner $time
    }
  }
  set grouped {}
  dict for {key times} $result {
    set corner [lindex [split $key ,] end]
    dict set grouped [lindex [split $key ,] 0] $corner $times
  }
  return $grouped
}

# Same, with the clock switch set as in the test modes, where the APB side hangs on the top branch
proc top_arrivals_test_mode {} {
  set core [get_pins u_apb_clock_switch.u_gate_core.u_cell/GATE]
  set apb [get_pins u_apb_clock_switch.u_gate_apb.u_cell/GATE]
  set_case_analysis 1 $core
  set_case_analysis 0 $apb
  set result [top_arrivals]
  set_case_analysis 0 $core
  unset_case_analysis $apb
  return $result
}

# Arrivals of the whole clock tree, with the APB side, as the test modes see it, counted in the top branch
proc top_branch_arrivals {} {
  set arrivals [top_arrivals]
  dict for {group corners} [top_arrivals_test_mode] {
    if {[lindex $group 0] eq "apb"} {
      dict set arrivals [list u_gate_top [lindex $group 1]] $corners
    }
  }
  return $arrivals
}

# Print the arrivals of each sub-branch of the top branch, then the window of the whole branch
proc report_sub_branches {stage} {
  set arrivals [top_branch_arrivals]
  set window {}
  foreach group [lsort [dict keys $arrivals]] {
    lassign $group branch sub
    if {$branch ne "u_gate_top"} {
      continue
    }
    foreach corner {slow fast} {
      set times [dict get $arrivals $group $corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "%s: top %-36s %-4s %4d pins, %.3f to %.3f ns, mean %.3f ns" $stage $sub $corner [llength $times] \
        [expr {1e9 * $low}] [expr {1e9 * $high}] [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]]
      dict lappend window $corner $low $high
    }
  }
  foreach corner {slow fast} {
    set times [dict get $window $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%s: top branch window at %s, %.3f to %.3f ns, skew %.3f ns" $stage $corner \
      [expr {1e9 * $low}] [expr {1e9 * $high}] [expr {1e9 * ($high - $low)}]]
  }
}

# Window of each sub-branch of the top branch, {sub {corner {low high}}}, the APB side taken as in the test modes
proc top_windows {} {
  set windows {}
  set arrivals [top_branch_arrivals]
  dict for {group corners} $arrivals {
    lassign $group branch sub
    if {$branch ne "u_gate_top"} {
      continue
    }
    dict for {corner times} $corners {
      dict set windows $sub $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  return $windows
}

# Input pin where a sub-branch leaves the top branch tree, and where its delay goes
proc sub_branch_head {sub} {
  set block [ord::get_db_block]
  switch -glob -- $sub {
    direct {
      return [[$block findInst clock_top_registers] findITerm A]
    }
    apb {
      return [[$block findInst clock_apb_registers] findITerm A]
    }
    apb_side {
      return [[$block findInst u_apb_clock_switch.u_gate_core.u_cell] findITerm CLK]
    }
    "apb *" {
      return [[$block findInst [lindex $sub 1]] findITerm CLK]
    }
    stage_clock_* {
      set lane [string range $sub [string length stage_clock_] end]
      set first [$block findInst clock_trunk_stage_${lane}_1]
      if {$first eq "NULL"} {
        set first [$block findInst $sub]
      }
      return [$first findITerm A]
    }
    default {
      return [[$block findInst $sub] findITerm CLK]
    }
  }
}

# Put a cell in front of one input pin, which alone it drives
proc delay_before {iterm cell name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set inserted [place_new_cell $cell $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$inserted findITerm A] connect $net
  [$inserted findITerm X] connect $out
  return $inserted
}

# Delay cells by their delay at the slow corner into one clock pin, in seconds
set ::delay_cells {
  sg13g2_dlygate4sd3_1 0.70e-9
  sg13g2_dlygate4sd2_1 0.45e-9
  sg13g2_dlygate4sd1_1 0.28e-9
  sg13g2_buf_2 0.10e-9
}

# Centre of a set of sub-branch windows at the slow corner
proc window_centre {windows subs} {
  set low 1.0
  set high 0.0
  foreach sub $subs {
    lassign [dict get $windows $sub slow] first last
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
  }
  return [expr {($low + $high) / 2}]
}

# Bring groups of sub-branches to the latest group at the slow corner, by the centre of each group's window
# groups maps a head (see sub_branch_head) to the sub-branches that its delay moves. Each round adds at most one
# cell ahead of each early group, the largest that stays under what is missing, because a cell that the legalizer
# moves away from its pin comes out slower. The target stays fixed: raising it to a group that overshoots made
# every other group chase it, round after round.
proc balance_groups {groups tolerance rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set windows [top_windows]
    set centres [dict map {head subs} $groups {window_centre $windows $subs}]
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $centres]]
      puts [format "cts: %d groups balanced to a window centre of %.3f ns at slow" [dict size $groups] [expr {1e9 * $target}]]
    }
    set added 0
    dict for {head centre} $centres {
      set short [expr {$target - $centre}]
      if {$short <= $tolerance} {
        continue
      }
      set cell ""
      foreach {name delay} $::delay_cells {
        if {$delay <= $short} {
          set cell $name
          break
        }
      }
      if {$cell eq ""} {
        set cell [lindex $::delay_cells end-1]
      }
      delay_before [sub_branch_head $head] $cell clock_delay_[string map {. _ " " _} $head]_$round
      puts [format "cts: %s %.3f ns early, %s added" $head [expr {1e9 * $short}] $cell]
      incr added
    }
    if {!$added} {
      return
    }
    detailed_placement {*}$::placement_options
    estimate_parasitics -placement
  }
}

# Balance the top branch: the APB side within itself, then every sub-branch against the others
# The SRAM clock pins hang on the direct registers' tree and move with it.
proc balance_top_branch {tolerance rounds} {
  set windows [top_windows]
  set apb_subs [lsearch -all -inline -glob [dict keys $windows] apb*]
  set hold {apb u_apb_bridge.u_gate_hold.u_cell}
  balance_groups [dict create apb [list apb] $hold [list $hold]] $tolerance $rounds
  set groups [dict create apb_side $apb_subs]
  foreach sub [dict keys $windows] {
    if {$sub ne "sram" && ![string match apb* $sub]} {
      dict set groups $sub [list $sub]
    }
  }
  balance_groups $groups $tolerance $rounds
}

# Move the register and latch clock pins of a clock net onto a new buffer placed amid them
# Clock gates and every other load stay on the net.
proc split_registers {net name} {
  set block [ord::get_db_block]
  set registers {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    lappend registers $iterm
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $registers]
  if {!$count} {
    error "cts: no registers on [$net getName] to move to $name"
  }
  set buffer [place_new_cell $::cts_root_buffer $name [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  puts "cts: $count registers on [$net getName] moved to $name"
}

# Set the placement status of every cell that drives a clock net
proc hold_clock_cells {status} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      [$driver getInst] setPlacementStatus $status
      incr count
    }
  }
  return $count
}

# Registers that launch or capture the chip's data and APB ports, and the lanes that do, by instance name
# Inputs are followed forward and outputs backward through combinational cells, up to a register or a block.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(sample_word|strobe_word|expect_data|expect_valid|capture_data|capture_fail|capture_valid|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)} $name]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
          continue
        }
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] in {POWER GROUND}} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Largest distance of a port register's clk or pclk arrival from its clock's mean, per corner
# A lane counts as its clock pin plus the middle of its own tree, as in the branch balance.
proc port_skews {names} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
  foreach name $names {
    if {[string match u_lane* $name]} {
      dict set pins $name [get_pins $name/clk]
    }
  }
  set worst {}
  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] label members means
    foreach name $names {
      if {![dict exists $pins $name]} {
        error "cts: port register $name has no clock pin"
      }
      set times [::clock_arrival::at_vertex [lindex [[dict get $pins $name] vertices] 0] rise]
      if {![dict exists $times $clock]} {
        continue
      }
      dict for {corner time} [dict get $times $clock] {
        if {[string match u_lane* $name]} {
          set time [expr {$time + [lane_tree_latency $corner]}]
        }
        set off [expr {abs($time - [dict get $means $corner])}]
        if {![dict exists $worst $corner] || $off > [lindex [dict get $worst $corner] 0]} {
          dict set worst $corner [list $off $name $clock]
        }
      }
    }
  }
  return $worst
}

# Print the port register skew in func and, with the clock switch as in the test modes, in shift and capture
# This is the flow's own reading, with lanes by their timing view and placement parasitics.
proc report_port_skew {stage} {
  set names [port_registers]
  set func [port_skews $names]
  set core [get_pins u_apb_clock_switch.u_gate_core.u_cell/GATE]
  set apb [get_pins u_apb_clock_switch.u_gate_apb.u_cell/GATE]
  set_case_analysis 1 $core
  set_case_analysis 0 $apb
  set test [port_skews $names]
  set_case_analysis 0 $core
  unset_case_analysis $apb
  foreach {mode worst} [list func $func test $test] {
    dict for {corner entry} $worst {
      lassign $entry off cell clock
      puts [format "%s: port register skew in %s at %s, %d registers, %.3f ns from the %s mean at %s" \
        $stage $mode $corner [llength $names] [expr {1e9 * $off}] $clock $cell]
    }
  }
}

# Worst slew on the pins of the clock nets, against the SDC's clock-path limit
proc report_clock_slew {stage} {
  set worst {0.0 none}
  set unread 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set found [get_nets -quiet [$net getName]]
    if {![llength $found]} {
      incr unread
      continue
    }
    foreach pin [get_pins -quiet -of_objects $found] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > [lindex $worst 0]} {
        set worst [list $slew "[get_full_name $pin] ([get_property [$pin instance] ref_name])"]
      }
    }
  }
  puts [format "%s: worst clock pin slew %.3f ns at %s, %d clock nets not found by name" $stage {*}$worst $unread]
}

# Place the branch windows in the shift sequence, one clk period apart, and print the closest edges
# A lane's window is its clock pin plus its own tree; the top's comes from its sub-branches.
proc report_branch_spacing {stage} {
  set windows [top_windows]
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set low 1.0
    set high 0.0
    dict for {sub corners} $windows {
      lassign [dict get $corners $corner] first last
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
    set slots {}
    set slot 0
    foreach branch {u_lane3 u_lane2 top u_lane1 u_lane0 u_lane3} {
      if {$branch eq "top"} {
        set early $low
        set late $high
      } else {
        set times [::clock_arrival::at_vertex [lindex [[get_pins $branch/clk] vertices] 0] rise]
        set pin [dict get $times clk $corner]
        lassign [lane_tree_paths $corner] first last
        set early [expr {$pin + $first}]
        set late [expr {$pin + $last}]
      }
      lappend slots [list $branch [expr {$early + $slot * 7.5e-9}] [expr {$late + $slot * 7.5e-9}]]
      incr slot
    }
    set worst ""
    for {set index 0} {$index < [llength $slots] - 1} {incr index} {
      lassign [lindex $slots $index] this this_early this_late
      lassign [lindex $slots [expr {$index + 1}]] next next_early next_late
      set gap [expr {$next_early - $this_late}]
      if {$worst eq "" || $gap < [lindex $worst 0]} {
        set worst [list $gap "$this to $next"]
      }
    }
    puts [format "%s: branch windows at %s %s, closest edges %.3f ns apart (%s)" $stage $corner \
      [join [lmap entry $slots {format "%s %.3f to %.3f" {*}[list [lindex $entry 0] [expr {1e9 * [lindex $entry 1]}] [expr {1e9 * [lindex $entry 2]}]]}] ", "] \
      [expr {1e9 * [lindex $worst 0]}] [lindex $worst 1]]
  }
}

# Clock the loop trace SRAMs from a buffer of their own, fed a few levels above the registers' leaves
# The read path from an SRAM into answer_data binds (5.4 ns clock to output at slow), while the SRAMs' inputs
# have more than 1.6 ns to spare. Hung on the nearest leaf's parent with room under the fanout limit, the
# pins ended on a lane's stage trunk 1,100 um away and were clocked 0.24 ns after answer_data's registers
# (run 016). Here one buffer between the two SRAMs' clock pins drives both, fed from the net that lies the
# given number of buffers above the leaf nearest to them, so that the SRAMs are clocked ahead of the
# registers and stay within the branch's window.
proc hang_srams_on_buffer {pins levels cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set roots {}
  foreach pin $pins {
    lassign $pin iterm root
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend roots $root
  }
  if {[llength [lsort -unique $roots]] != 1} {
    error "cts: the SRAM clock pins come from several roots: $roots"
  }
  set root [lindex $roots 0]
  set mid_x [expr {$sum_x / [llength $pins]}]
  set mid_y [expr {$sum_y / [llength $pins]}]

  # The leaf nearest to the pins: a buffer-driven clock net of registers alone under the same root
  set best ""
  set best_distance 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 1
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && ([[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL")} {
        set registers 0
        break
      }
    }
    if {!$registers || [tree_root $net] ne $root} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $root for the SRAM clock pins"
  }

  # Walk up the given number of buffers
  set feed $best
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      error "cts: the tree above [$best getName] has fewer than $levels buffers"
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  # One buffer between the pins drives them both
  set buffer [place_new_cell $cell clock_sram_buffer [expr {$mid_x / $dbu}] [expr {$mid_y / $dbu}]]
  set out [odb::dbNet_create $block clock_sram_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $out
  foreach pin $pins {
    [lindex $pin 0] connect $out
  }
  puts [format "cts: SRAM clock pins on %s, fed from %s, %d buffers above the leaf %s %.0f um away" \
    [$buffer getName] [$feed getName] $levels [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Buffer the loop trace SRAMs' signal pins in the loop band between them
# The SRAMs face the band, and their pins' nets go round the stack through the side strips to the logic
# block, 300 to 500 um. Unbuffered, A_DOUT carried up to 0.10 pF against its 0.064 pF limit and a shared
# A_DIN net slewed 0.65 ns against 0.6 (first layout without the fence). Each A_DOUT gets a buffer beside its
# pin that takes over the pin's loads; each net into SRAM inputs gets one buffer between the pins it feeds,
# which drives those pins alone. Nets from tie cells and clock pins are left as they are.
proc buffer_sram_pins {cell band_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  set input_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm A_CLK] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin eq "A_CLK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set buffer [place_new_cell $cell sram_pin_buffer_$count [expr {$x / double($dbu)}] $band_y]
        set out [odb::dbNet_create $block sram_pin_net_$count]
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            set load_inst [$load getInst]
            set load_pin [[$load getMTerm] getName]
            $load disconnect
            [$load_inst findITerm $load_pin] connect $out
          }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        incr count
      } elseif {[$iterm isInputSignal]} {
        dict lappend input_nets [$net getName] $iterm
      }
    }
  }
  dict for {name pins} $input_nets {
    set net [$block findNet $name]
    set sum_x 0.0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
    }
    set buffer [place_new_cell $cell sram_pin_buffer_$count [expr {$sum_x / [llength $pins] / $dbu}] $band_y]
    set out [odb::dbNet_create $block sram_pin_net_$count]
    foreach pin $pins {
      set pin_inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      $pin disconnect
      [$pin_inst findITerm $pin_name] connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    incr count
  }
  puts "cts: $count buffers beside the SRAM pins in the loop band"
}

# Split every clock net past the fanout limit under buffers of the driver's kind, grouped west to east
# The tree builder once pruned the inner levels of an H-tree and left its root driving 16 buffers, against
# Liberty's limit of 8 (u_window_search.search_clk). Every load moves one buffer down, so the branch stays
# balanced within itself and is balanced against the others afterwards.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$driver eq "NULL" || [llength $loads] <= $limit} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]]} {
      set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set groups [expr {int(ceil(double([llength $sorted]) / $limit))}]
    set per_group [expr {int(ceil(double([llength $sorted]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name clock_split_${split}_$group
      set buffer [place_new_cell [$master getName] $name [expr {$sum_x / [llength $members] / $dbu}] \
        [expr {$sum_y / [llength $members] / $dbu}]]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
    }
    puts "cts: [$net getName] split from [llength $loads] loads under $groups buffers"
    incr split
  }
  return $split
}
