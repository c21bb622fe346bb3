# Spare cell check

set failures 0
set items 0
proc result {status item text} {
  puts [format "spares: %-4s %-9s %s" $status $item $text]
  incr ::items
  if {$status eq "FAIL"} {
    incr ::failures
  }
}
proc judge {item bad text} {
  if {[llength $bad] == 1} {
    result FAIL $item "1 problem: [lindex $bad 0]"
  } elseif {[llength $bad]} {
    result FAIL $item "[llength $bad] problems: [join [lrange $bad 0 4] {; }]"
  } else {
    result PASS $item $text
  }
}
proc give_up {text} {
  puts "spares: FAIL $text"
  exit 1
}
proc read_lines {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

# Find the level's files
foreach name {LEVEL_DIR SPARE_DISTANCE} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set level_dir $::env(LEVEL_DIR)
set limit $::env(SPARE_DISTANCE)
if {![string is double -strict $limit] || $limit <= 0} {
  give_up "SPARE_DISTANCE $limit is no distance"
}
set odb $level_dir/final.odb
set inventory $level_dir/views/spares.csv
set chain_file $level_dir/views/chains.txt
foreach file [list $odb $inventory $chain_file] {
  if {![file exists $file]} {
    give_up "missing $file"
  }
}
set inventory_lines [read_lines $inventory]
set chain_lines [read_lines $chain_file]

# Read the layout
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
puts "spares: $design in $odb, inventory $inventory, distance limit $limit um"

# Apply a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)]} {
  puts "spares: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Group mix of the plan
set mix {
  inv   sg13g2_inv_1      2
  nand2 sg13g2_nand2_1    2
  nor2  sg13g2_nor2_1     2
  aoi   sg13g2_a21oi_1    1
  oai   sg13g2_o21ai_1    1
  mux2  sg13g2_mux2_1     1
  xor2  sg13g2_xor2_1     1
  buf   sg13g2_buf_8      1
  delay sg13g2_dlygate4sd3_1 1
  flop  sg13g2_sdfrbpq_1  1
  tielo sg13g2_tielo      4
  tiehi sg13g2_tiehi      1
}
set kinds {}
foreach {kind master count} $mix {
  lappend kinds $kind
}
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set tie_max_loads 7
set prefix spare_

# Parse the inventory
set bad {}
set rows {}
if {![regexp {^# Spare inventory of (\S+), written by flow/(spares|metal).tcl$} [lindex $inventory_lines 0] -> listed_design]} {
  lappend bad "line 1 is not the inventory's title"
} elseif {$listed_design ne $design} {
  lappend bad "the inventory is of $listed_design, the database of $design"
}
# An inventory without the drives column lists no used spare
set header [lindex $inventory_lines 1]
set width 6
if {$header eq "instance,master,group,kind,x_um,y_um,drives"} {
  set width 7
} elseif {$header ne "instance,master,group,kind,x_um,y_um"} {
  lappend bad "line 2 is not the header"
}
set number 2
foreach line [lrange $inventory_lines 2 end] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  lassign $fields name master group kind x y drives
  if {[llength $fields] != $width || ![regexp {^\S+$} $name] || ![regexp {^\S+$} $master] || ![regexp {^\S+$} $group]
      || $kind ni $kinds || ![string is double -strict $x] || ![string is double -strict $y]
      || ($drives ne "" && ![regexp {^\S+$} $drives])} {
    lappend bad "line $number unparsed: $line"
  } elseif {[dict exists $rows $name]} {
    lappend bad "line $number lists $name again"
  } else {
    dict set rows $name [dict create master $master group $group kind $kind x $x y $y drives $drives]
  }
}
set spare_count 0
set tie_count 0
set used_count 0
set groups {}
dict for {name row} $rows {
  if {[dict get $row kind] in {tielo tiehi}} {
    incr tie_count
  } else {
    incr spare_count
  }
  dict lappend groups [dict get $row group] $name
  if {[dict get $row drives] ne ""} {
    incr used_count
    puts "spares: $name ([dict get $row kind]) listed as driving [dict get $row drives]"
  }
}
if {[dict size $rows] == 0} {
  lappend bad "no spare listed"
}
judge inventory $bad "$spare_count spares and $tie_count tie cells in [dict size $groups] groups, $width columns, $used_count listed as used"
if {[dict size $rows] == 0} {
  give_up "$design, nothing listed to check"
}

# Find the listed cells in the database
set cells {}
dict for {name row} $rows {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set cells $name $inst
  }
}
proc is_spare {inst} {
  return [dict exists $::rows [$inst getName]]
}
proc group_of {inst} {
  return [dict get $::rows [$inst getName] group]
}
proc is_used {name} {
  return [expr {[dict exists $::rows $name] && [dict get $::rows $name drives] ne ""}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the net's single driving instance, or NULL
proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    return NULL
  }
  return [lindex $drivers 0]
}

# Name a tie problem of an input, or return nothing
proc tie_problem {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "[pin_name $iterm] is open"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return "[pin_name $iterm] is on [$net getName], not driven by one cell alone"
  }
  if {[[$driver getMaster] getName] ni $::tie_masters || ![is_spare $driver]} {
    return "[pin_name $iterm] is on [$net getName], driven by [$driver getName] ([[$driver getMaster] getName]), no spare tie cell"
  }
  if {[group_of $driver] ne [group_of [$iterm getInst]]} {
    return "[pin_name $iterm] is tied by [$driver getName] of group [group_of $driver]"
  }
  return ""
}

# Check placement and dont_touch
set bad {}
dict for {name row} $rows {
  if {![dict exists $cells $name]} {
    lappend bad "$name is not in the database"
    continue
  }
  set inst [dict get $cells $name]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $row master]} {
    lappend bad "$name is $master, listed as [dict get $row master]"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED}} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x != round([dict get $row x] * $dbu) || $y != round([dict get $row y] * $dbu)} {
    lappend bad [format "%s is at (%.3f, %.3f), listed at (%s, %s)" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $row x] [dict get $row y]]
  }
  if {![is_used $name] && ![$inst isDoNotTouch]} {
    lappend bad "$name is not dont_touch"
  }
}
judge placement $bad "[dict size $rows] cells in the database, of their masters, placed at their listed places, the [expr {[dict size $rows] - $used_count}] unused ones dont_touch"

# Check the ties
set bad {}
set inputs 0
set tie_nets 0
dict for {name inst} $cells {
  if {[is_used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      set problem [tie_problem $iterm]
      if {$problem ne ""} {
        lappend bad $problem
      }
    }
  }
  if {[[$inst getMaster] getName] ni $tie_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    incr tie_nets
    if {![$net isDoNotTouch]} {
      lappend bad "tie net [$net getName] is not dont_touch"
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $tie_max_loads} {
      lappend bad "tie net [$net getName] has $loads loads, over $tie_max_loads"
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other ne $iterm && (![is_spare $other_inst] || [group_of $other_inst] ne [dict get $rows $name group])} {
        lappend bad "tie net [$net getName] of group [dict get $rows $name group] reaches [pin_name $other]"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend bad "tie net [$net getName] reaches a port"
    }
  }
}
judge ties $bad "$inputs unused spare inputs on tie cells of their own groups, $tie_nets tie nets dont_touch with at most $tie_max_loads loads"

# Check the used spares
# A used spare is judged by its listed net and its inputs alone. The rules for unused spares below pass over it.
set bad {}
dict for {name inst} $cells {
  if {![is_used $name]} {
    continue
  }
  set listed [dict get $rows $name drives]
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1} {
    lappend bad "$name has [llength $outputs] outputs, not one"
    continue
  }
  set output [lindex $outputs 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    lappend bad "[pin_name $output] is open, listed as driving $listed"
  } elseif {[$net getName] ne $listed} {
    lappend bad "[pin_name $output] drives [$net getName], listed as driving $listed"
  } else {
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {$other eq $output} {
        continue
      }
      if {[$other isOutputSignal]} {
        lappend bad "$listed of [pin_name $output] is driven by [pin_name $other] as well"
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      lappend bad "$listed of [pin_name $output] has no load"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend bad "used [pin_name $iterm] is open"
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $tie_masters} {
        lappend bad "used [pin_name $iterm] is still on tie net [$net getName] of [[$other getInst] getName]"
      }
    }
  }
}
judge used $bad [expr {$used_count ? "$used_count used spares, each driving its listed net and a load, no input open or tied" : "no spare listed as used"}]

# Check the open outputs
set bad {}
set outputs 0
dict for {name inst} $cells {
  if {[[$inst getMaster] getName] in $tie_masters || [is_used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set others [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : [pin_name $other]}}]
      lappend bad "[pin_name $iterm] drives [$net getName] to [join [concat $others [lmap port [$net getBTerms] {$port getName}]] {, }]"
    }
  }
}
judge loads $bad "$outputs unused spare outputs without a load"

# Look for spares in the chains
set bad {}
set chained {}
set chain_count 0
set number 0
foreach line $chain_lines {
  incr number
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^chain (\d+) in \S+ out \S+ length (\d+) lockup (\S+) clock \S+ enable \S+$} $line -> index length lockup]} {
    incr chain_count
    dict set chained $lockup "lockup of chain $index"
    set declared($index) $length
    set counted($index) 0
    set current $index
  } elseif {[regexp {^  (\S+)$} $line -> flop] && $chain_count > 0} {
    dict set chained $flop "chain $current"
    incr counted($current)
  } else {
    lappend bad "$chain_file line $number unparsed: $line"
  }
}
foreach index [array names declared] {
  if {$declared($index) != $counted($index)} {
    lappend bad "chain $index lists $counted($index) flops, declares $declared($index)"
  }
}
if {$chain_count == 0} {
  lappend bad "no chain in $chain_file"
}
set used_chained 0
dict for {name row} $rows {
  if {![dict exists $chained $name]} {
    continue
  }
  if {[is_used $name]} {
    incr used_chained
  } else {
    lappend bad "$name is in [dict get $chained $name]"
  }
}
judge chains $bad "no unused spare among the [dict size $chained] flops and lockups of $chain_count chains, and $used_chained used spare flops in them"

# Keep spares off the clocks
# A net that the tree drives need not carry the CLOCK type, so the inputs of its driver are looked at too.
set bad {}
dict for {name inst} $cells {
  if {[is_used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend bad "[pin_name $iterm] is on clock net [$net getName]"
      continue
    }
    foreach other [$net getITerms] {
      if {![is_spare [$other getInst]] && [[$other getMTerm] getSigType] eq "CLOCK"} {
        lappend bad "[pin_name $iterm] shares [$net getName] with clock pin [pin_name $other]"
      }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![is_spare $driver]} {
      foreach input [$driver getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
          lappend bad "[pin_name $iterm] is on [$net getName], driven from clock net [$input_net getName]"
        }
      }
    }
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    set net [$clock getNet]
    if {$net eq "NULL" || [driver_of $net] eq "NULL" || [[[driver_of $net] getMaster] getName] ni $tie_masters} {
      lappend bad "[pin_name $clock] is not on a tie net"
    }
  }
}
judge clocks $bad "no unused spare pin on a clock net or a net the clock tree drives, every unused spare CLK on a tie net"

# Check the flip-flop ties
set bad {}
set flops 0
dict for {name inst} $cells {
  if {[dict get $rows $name kind] ne "flop" || [is_used $name]} {
    continue
  }
  incr flops
  foreach {pin wanted} {RESET_B sg13g2_tiehi CLK sg13g2_tielo D sg13g2_tielo SCD sg13g2_tielo SCE sg13g2_tielo} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend bad "$name has no $pin"
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne $wanted} {
      lappend bad "$name/$pin is not on $wanted"
    }
  }
}
judge flop_ties $bad "$flops unused flip-flops with RESET_B high and CLK, D, SCD, SCE low"

# Measure the distance of each kind
# The figure is the largest, over the level's standard cells, of the distance from a cell's centre to the nearest unused spare's centre.
# A used spare is logic now, so it is measured and no longer measured to.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set places {}
set used_kinds {}
dict for {name inst} $cells {
  if {[is_used $name]} {
    dict incr used_kinds [dict get $rows $name kind]
  } else {
    dict lappend places [dict get $rows $name kind] {*}[centre $inst]
  }
}
set measured {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [$inst isPlaced] && (![is_spare $inst] || [is_used [$inst getName]])} {
    lappend measured [$inst getName] {*}[centre $inst]
  }
}
puts "spares: measuring [expr {[llength $measured] / 3}] standard cells"
foreach kind $kinds {
  set used [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
  if {![dict exists $places $kind]} {
    result FAIL distance "$kind: no unused spare of this kind in the database, $used used"
    continue
  }
  set spots [dict get $places $kind]
  set worst -1.0
  set worst_cell ""
  foreach {name x y} $measured {
    set nearest 1e18
    foreach {spot_x spot_y} $spots {
      set distance [expr {($x - $spot_x) ** 2 + ($y - $spot_y) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [list $name $x $y]
    }
  }
  set worst [expr {sqrt($worst)}]
  lassign $worst_cell name x y
  set text [format "%-5s %6.1f um from %s at (%.1f, %.1f), %d left, %d used, limit %s um" $kind $worst $name $x $y [expr {[llength $spots] / 2}] $used $limit]
  # A kind that a fix took leaves a hole of the group pitch, so its figure is reported, not judged
  if {$used > 0} {
    result NOTE distance "$text, not judged since a fix took $used"
  } elseif {$worst <= $limit} {
    result PASS distance $text
  } else {
    result FAIL distance $text
  }
}

# Check each group against the plan's mix
set bad {}
dict for {group names} $groups {
  set found {}
  foreach name $names {
    dict lappend found [dict get $rows $name kind] [dict get $rows $name master]
  }
  foreach {kind master count} $mix {
    set listed [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    if {[llength $listed] != $count} {
      lappend bad "group $group has [llength $listed] $kind, not $count"
    }
    foreach other [lsort -unique $listed] {
      if {$other ne $master} {
        lappend bad "group $group lists $other as $kind, not $master"
      }
    }
  }
}
judge groups $bad "[dict size $groups] groups, each of the plan's [tcl::mathop::+ {*}[lmap {kind master count} $mix {set count}]] cells"

# Look for unlisted spares
set bad {}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] && [$inst isDoNotTouch] && ![is_spare $inst]} {
    lappend bad "[$inst getName] is dont_touch and not listed"
  }
}
judge listing $bad "every dont_touch $prefix* cell of the database is listed"

# Sum up
if {$failures > 0} {
  puts "spares: FAIL $design, $failures of $items items failed"
  exit 1
}
puts "spares: PASS $design, $spare_count spares and $tie_count tie cells in [dict size $groups] groups, $used_count used, all $items items"
