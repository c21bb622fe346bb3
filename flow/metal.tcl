# Metal-only ECO on the spare layout

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/eco_masters.tcl
source $::env(FLOW_DIR)/flow_sdc.tcl
set out $::env(OUT_DIR)
set release $::env(RELEASE_DIR)
file mkdir $out/reports $out/views $out/eco

read_db $release/final.odb
set ::clock_tree_built 1
read_flow_sdc
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set eco_max_fanout 8

# Note every instance's master and place, and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Write the released netlist, the pin directions and the cell centres
write_verilog $out/eco/start.v
write_master_pins $out/eco/masters.txt
set stream [open $out/eco/locations.txt w]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $stream

# Name the spare flops that the release's own fix made registers
set aliases {}
if {[file exists $release/reports/eco_netlist.txt]} {
  set stream [open $release/reports/eco_netlist.txt]
  foreach {match spare register} [regexp -all -inline -line {^  (\S+) stands for (\S+)$} [read $stream]] {
    lappend aliases --alias $spare=$register
  }
  close $stream
}

# Find the patch on the spares and prove it against the patched synthesis
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
exec python3 $::env(FLOW_DIR)/eco_netlist.py --start $out/eco/start.v --synth $out/synth.v \
  --masters $out/eco/masters.txt --liberty $liberty --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 \
  --inserted-port scan_out* --inserted-pin u_lane*/scan_in* --spares $release/views/spares.csv --prefix fix \
  --locations $out/eco/locations.txt --work $out/eco/proofs {*}$aliases \
  --out $out/eco/edits.tcl --report $out/reports/eco_netlist.txt >@ stdout 2>@ stderr

# Read the inventory
set inventory {}
set stream [open $release/views/spares.csv]
foreach line [split [read $stream] "\n"] {
  set fields [split $line ,]
  if {[llength $fields] >= 6 && [string match spare_* [lindex $fields 0]]} {
    dict set inventory [lindex $fields 0] $fields
  }
}
close $stream

# Edits: spares' pins first, pins with several candidate nets once every spare is joined
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}
set used {}
set choices {}
set clocked {}
set reconnected {}
set reconnected_pins {}
proc eco_spare {name master} {
  global used inventory
  set inst [find_inst $name]
  if {![dict exists $inventory $name] || [[$inst getMaster] getName] ne $master} {
    error "metal: $name is not a spare $master of the inventory"
  }
  if {[lindex [dict get $inventory $name] 6] ne ""} {
    error "metal: $name was used by an earlier fix"
  }
  $inst setDoNotTouch 0
  dict set used $name {}
}
proc eco_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    error "metal: cannot create net $name"
  }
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
    $old setDoNotTouch 0
    $iterm disconnect
  }
  eco_connect $inst $pin $nets
}
proc eco_clock {inst nets} {
  global clocked reconnected
  set iterm [[find_inst $inst] findITerm CLK]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend reconnected [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  lappend clocked [list [find_inst $inst] $nets]
}
source $out/eco/edits.tcl
puts "metal: [dict size $used] spares used, [llength $reconnected_pins] pins reconnected"

# Join each pin with several candidates to the nearest that has room for another load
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
puts "metal: [llength $choices] pins with several candidate nets"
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

    # A tie cell takes at most 7 loads, as the spare plan ties them
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
        && [llength [$net getITerms]] - 1 >= 7} {
      set distance [expr {$distance + 1e12}]
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # A spare tie net is kept from repair, so let it take the pin, and count its tie cell as used
  if {[$best isDoNotTouch]} {
    $best setDoNotTouch 0
  }
  $iterm connect $best
  set driver [$best getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
      && [dict exists $inventory [[$driver getInst] getName]]} {
    dict set used [[$driver getInst] getName] {}
  }
}

puts "metal: [llength $clocked] used flip-flops to clock"

# Clock each used flip-flop from the nearest free-running leaf with room, whose sinks are all the level's own registers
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
    set leaf 1
    foreach iterm [$net getITerms] {
      set load_master [[[$iterm getInst] getMaster] getName]
      if {$iterm eq $driver || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match *gcp* $load_master] || ![string match sg13g2_* $load_master]} {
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
  if {$best eq "" || $best_distance > 100 * $dbu} {
    error "metal: no clock leaf with room within 100 um of [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts [format "metal: %s clocked from %s, %.0f um from its buffer" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Put each used flip-flop into the chain that gains the least wire, never last, so that no lockup latch moves
proc centre_of {name} {
  set box [[find_inst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set flops [lmap clock $clocked {[lindex $clock 0] getName}]
set chains {}
set trailer {}
set stream [open $release/views/chains.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain (\d+) in (\S+) out (\S+) length \d+ lockup (\S+) clock (\S+) enable (\S+)} $line -> index in_port out_port lockup clock enable]} {
    lappend chains [dict create index $index in $in_port out $out_port flops {} lockup $lockup clock $clock enable $enable]
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    set chain [lindex $chains end]
    dict lappend chain flops $flop
    lset chains end $chain
  } elseif {[string match "# unit chain*" $line]} {
    lappend trailer $line
  }
}
close $stream
if {[llength $chains] != $chain_count} {
  error "metal: [llength $chains] released chains, for $chain_count"
}
# Only the shortest chains are candidates, so that the chains stay within one flop of each other, and a
# place between two flops on the flop's own clock leaf comes first, so that shift sees no new skew.
set chain_moves {}
foreach name $flops {
  set point [centre_of $name]
  set leaf [[[find_inst $name] findITerm CLK] getNet]
  set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength [dict get $chain flops]}]]
  set best {}
  foreach chain $chains {
    set members [dict get $chain flops]
    if {[llength $members] > $shortest} {
      continue
    }
    for {set position 1} {$position < [llength $members]} {incr position} {
      set previous [centre_of [lindex $members [expr {$position - 1}]]]
      set following [centre_of [lindex $members $position]]
      set cost [expr {[point_distance $previous $point] + [point_distance $point $following] - [point_distance $previous $following]}]
      if {[[[find_inst [lindex $members [expr {$position - 1}]]] findITerm CLK] getNet] ne $leaf} {
        set cost [expr {$cost + 1e9}]
      }
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost [dict get $chain index] $position]
      }
    }
  }
  lassign $best cost index position
  set chain [lindex $chains $index]
  set members [dict get $chain flops]
  set previous [find_inst [lindex $members [expr {$position - 1}]]]
  set following [find_inst [lindex $members $position]]
  set register [find_inst $name]

  # Shift into the flip-flop from its predecessor, and out of it into the follower
  set shift_net [[$following findITerm SCD] getNet]
  foreach pin {SCD SCE} {
    set old [[$register findITerm $pin] getNet]
    if {$old ne "NULL"} {
      lappend reconnected [$old getName]
      $old setDoNotTouch 0
      [$register findITerm $pin] disconnect
    }
  }
  [$following findITerm SCD] disconnect
  [$register findITerm SCD] connect $shift_net
  [$following findITerm SCD] connect [[$register findITerm Q] getNet]
  [$register findITerm SCE] connect [[$previous findITerm SCE] getNet]
  lappend reconnected_pins $name/SCD $name/SCE [$following getName]/SCD
  dict set chain flops [linsert $members $position $name]
  lset chains $index $chain
  lappend chain_moves [list $name $index [$previous getName] [$following getName]]
  puts [format "metal: %s in chain %d between %s and %s, %.0f um more chain%s" $name $index [$previous getName] \
    [$following getName] [expr {fmod($cost, 1e9) / double($dbu)}] [expr {$cost >= 1e9 ? ", no place on its own leaf" : ""}]]
}
write_chains $out/views/chains.txt $::env(LEVEL) $design $chains
if {[llength $trailer]} {
  set stream [open $out/views/chains.txt a]
  puts $stream [join $trailer "\n"]
  close $stream
}

# Every input of a used spare must be driven, by no tie cell
dict for {name record} $used {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "metal: $name/[[$iterm getMTerm] getName] is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      error "metal: $name/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# Put a spare buffer or delay cell between a net and some of its loads
proc spare_buffer {spare net loads} {
  global block used reconnected
  set buffer [find_inst $spare]
  $buffer setDoNotTouch 0
  set old [[$buffer findITerm A] getNet]
  if {$old ne "NULL"} {
    lappend reconnected [$old getName]
    $old setDoNotTouch 0
    [$buffer findITerm A] disconnect
  }
  set buffered [odb::dbNet_create $block "${spare}_X"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  dict set used $spare {}
  lappend reconnected [$net getName]
}

# Mend hold at the changed inputs with spare delay cells, the nearest unused first
# Parasitics are estimated from the placement, since the released ones no longer fit the changed nets.
estimate_parasitics -placement
set check_pins {}
set stream [open $out/reports/eco_netlist.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^  (\S+/\S+)$} $line -> pin_name]} {
    lappend check_pins $pin_name
  }
}
close $stream
foreach pin_name $reconnected_pins {
  lassign [split $pin_name /] inst_name
  if {[[[find_inst $inst_name] getMaster] findMTerm CLK] ne "NULL"} {
    lappend check_pins $pin_name
  }
}
set check_pins [lsort -unique $check_pins]
puts "metal: [llength $check_pins] register inputs to time"
# Read each path's slack before the next search, which frees the paths of the last
proc pin_slacks {pin_name} {
  set pin [get_pins $pin_name]
  set paths [find_timing_paths -to $pin -path_delay max]
  set setup [expr {[llength $paths] ? 1e9 * [[lindex $paths 0] slack] : "none"}]
  set paths [find_timing_paths -to $pin -path_delay min]
  set hold [expr {[llength $paths] ? 1e9 * [[lindex $paths 0] slack] : "none"}]
  return [list $setup $hold]
}
proc nearest_spare {kind inst} {
  global inventory used
  set best ""
  set best_distance 1e18
  dict for {name fields} $inventory {
    if {[lindex $fields 3] ne $kind || [dict exists $used $name] || [lindex $fields 6] ne ""} {
      continue
    }
    set distance [point_distance [centre_of $name] [centre_of [$inst getName]]]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no unused spare of kind $kind is left"
  }
  return $best
}
set setup_margin 0.3
set delays 0
foreach pin_name $check_pins {
  for {set round 0} {$round < 3} {incr round} {
    lassign [pin_slacks $pin_name] setup hold
    if {$hold eq "none"} {
      break
    }
    if {$setup eq "none"} {
      set setup 10.0
    }
    if {$hold >= $hold_margin} {
      break
    }
    if {$setup < 1.0} {
      puts [format "metal: %s hold %.3f ns left, setup %.3f ns" $pin_name $hold $setup]
      break
    }

    # Put a spare delay cell ahead of the short input
    lassign [split $pin_name /] inst_name pin_port
    set inst [find_inst $inst_name]
    set spare [nearest_spare delay $inst]
    set iterm [$inst findITerm $pin_port]
    spare_buffer $spare [$iterm getNet] [list $iterm]
    incr delays
    puts [format "metal: %s hold %.3f ns, setup %.3f ns, spare delay cell %s" $pin_name $hold $setup $spare]
  }
}
puts "metal: $delays spare delay cells for hold"

# Mend setup on long new wires with spare buffers: each round buffers the longest new or changed net on the
# worst path, at its driver
proc net_length {net} {
  set box [$net getTermBBox]
  return [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}]
}
proc path_nets {pin_name} {
  set ends [find_timing_paths -to [get_pins $pin_name] -path_delay max]
  set nets {}
  foreach pin [[[lindex $ends 0] path] pins] {
    if {[get_property $pin direction] eq "output"} {
      set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}
set buffers 0
set buffered_nets {}
for {set round 0} {$round < 8} {incr round} {
  set worst ""
  foreach pin_name $check_pins {
    lassign [pin_slacks $pin_name] setup hold
    if {[string is double -strict $setup] && $setup < $setup_margin && ($worst eq "" || $setup < [lindex $worst 1])} {
      set worst [list $pin_name $setup]
    }
  }
  if {$worst eq ""} {
    break
  }
  set longest ""
  foreach net [path_nets [lindex $worst 0]] {
    set name [$net getName]
    if {[string match *_X $name] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
      continue
    }
    if {([dict exists $pins_before $name] && $name ni $reconnected) || [dict exists $buffered_nets $name]} {
      continue
    }
    set length [net_length $net]
    if {$length > 100 && ($longest eq "" || $length > [lindex $longest 1])} {
      set longest [list $net $length]
    }
  }
  if {$longest eq ""} {
    puts [format "metal: %s setup %.3f ns, no long net left to buffer" {*}$worst]
    break
  }
  lassign $longest net length
  dict set buffered_nets [$net getName] 1
  set driver [[$net getFirstOutput] getInst]
  set spare [nearest_spare buf $driver]
  if {[point_distance [centre_of $spare] [centre_of [$driver getName]]] > 50 * $dbu} {
    puts [format "metal: no spare buffer within 50 um of %s, which drives %s" [$driver getName] [$net getName]]
    continue
  }
  spare_buffer $spare $net [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  incr buffers
  estimate_parasitics -placement
  puts [format "metal: %s setup %.3f ns, %s buffers %s (%.0f um)" {*}$worst $spare [$net getName] $length]
}
puts "metal: $buffers spare buffers for setup"

# Buffer each new net that runs over 200 um to a single load, near the load, since an X1 spare gives it a slow
# edge and the gate at its end an antenna ratio that a jumper may not mend (225 against 200 on the lane).
# The buffer's larger input takes the long wire, and at most 120 um are left to the load.
# A net whose antenna the last pass left goes first, and may take a buffer up to 150 um away.
set antenna_nets {}
if {[file exists $out/metal_antenna_nets.txt]} {
  set stream [open $out/metal_antenna_nets.txt]
  set antenna_nets [split [string trim [read $stream]]]
  close $stream
}
set long_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  set driver [$net getFirstOutput]
  if {[dict exists $pins_before $name] || [string match *_X $name] || $driver eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] == 1 && [net_length $net] > 200} {
    lappend long_nets [list [expr {$name in $antenna_nets}] [net_length $net] $name]
  }
}
set split 0
foreach entry [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $long_nets]] {
  lassign $entry first length name
  set net [find_net $name]
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set load [[lindex $loads 0] getInst]
  set spare [nearest_spare buf $load]
  set reach [expr {$first ? 150 : 120}]
  if {[point_distance [centre_of $spare] [centre_of [$load getName]]] > $reach * $dbu} {
    puts [format "metal: no spare buffer within %d um of %s, the load of %s (%.0f um)" $reach [$load getName] $name $length]
    continue
  }
  spare_buffer $spare $net [lrange $loads 0 0]
  incr split
  puts [format "metal: %s buffers %s (%.0f um) at its load %s" $spare $name [net_length $net] [$load getName]]
}
puts "metal: $split long new nets buffered at their loads"

# Keep every released net that a spare input joined within the fanout limit: the spare inputs and the old
# loads nearest them go behind the nearest unused spare buffer
set fanout_buffers 0
foreach name [lsort -unique [concat [dict keys $pins_before] [lmap net [$block getNets] {$net getName}]]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set excess [expr {[llength $loads] + [llength [$net getBTerms]] - $eco_max_fanout}]
  set new_loads [lmap iterm $loads {if {[dict exists $used [[$iterm getInst] getName]]} {set iterm} else continue}]
  if {$excess <= 0 || ![llength $new_loads]} {
    continue
  }
  set first [[lindex $new_loads 0] getInst]
  set spare [nearest_spare buf $first]
  if {[point_distance [centre_of $spare] [centre_of [$first getName]]] > 100 * $dbu} {
    error "metal: no spare buffer within 100 um of [$first getName] for $name, $excess loads over the limit"
  }
  set moved $new_loads
  set others [lmap iterm $loads {if {$iterm in $new_loads} continue else {set iterm}}]
  set others [lsort -command [list apply {{spare a b} {
    set da [point_distance [centre_of [[$a getInst] getName]] [centre_of $spare]]
    set db [point_distance [centre_of [[$b getInst] getName]] [centre_of $spare]]
    expr {$da < $db ? -1 : $da > $db ? 1 : 0}
  }} $spare] $others]
  while {[llength $moved] < $excess + 1 && [llength $others]} {
    lappend moved [lindex $others 0]
    set others [lrange $others 1 end]
  }
  spare_buffer $spare $net $moved
  incr fanout_buffers
  puts "metal: $spare takes [llength $moved] loads of $name, which had $excess over the fanout limit"
}
puts "metal: $fanout_buffers spare buffers for fanout"

# Report the changed inputs' slack, an estimate until the layout is extracted
set stream [open $out/reports/metal_slack.txt w]
puts $stream "# Slack at the changed inputs before routing, parasitics estimated from the placement"
set misses {}
foreach pin_name $check_pins {
  lassign [pin_slacks $pin_name] setup hold
  puts $stream [format "%-40s setup %s hold %s" $pin_name $setup $hold]
  if {[string is double -strict $setup] && $setup < 0} {
    lappend misses $pin_name
  }
}
close $stream
if {[llength $misses]} {
  error "metal: setup misses at [join $misses {, }], see $out/reports/metal_slack.txt"
}

# Keep the used spares and the tie nets from later repair, as the unused spares are
dict for {name record} $used {
  [find_inst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[string match spare_* [$net getName]] && $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# Net of each used spare's output, for the inventory
set drives {}
dict for {name record} $used {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set drives $name [[$iterm getNet] getName]
    }
  }
}
set stream [open $release/views/spares.csv]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set stream [open $out/views/spares.csv w]
puts $stream "# Spare inventory of $design, written by flow/metal.tcl"
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line ,]
  set name [lindex $fields 0]
  if {$name eq "instance"} {
    puts $stream [join [lrange $fields 0 5] ,],drives
  } elseif {[dict exists $drives $name]} {
    puts $stream [join [lrange $fields 0 5] ,],[dict get $drives $name]
  } else {
    puts $stream [join [lrange $fields 0 5] ,],[lindex $fields 6]
  }
}
close $stream

# Nets to route: every net whose pins changed, with its wiring taken off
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
foreach name [lsort -unique $reconnected] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
set stream [open $out/metal_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
}
close $stream

# Count what changed against the release
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "metal: $name is new"
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
if {[dict size $before] != [llength [$block getInsts]] || $moved || $resized} {
  error "metal: cells changed: [expr {[dict size $before] - [llength [$block getInsts]]}] removed, $moved moved, $resized resized"
}
puts "metal: [dict size $used] spares used, [dict size $touched] nets to route, no cell added, removed, moved or resized"

write_db $out/metal_placed.odb
write_def $out/metal_placed.def
puts "metal: wrote $out/metal_placed.odb and its DEF"
