# Spare cells into a routed database

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
set out $::env(OUT_DIR)
set release $::env(RELEASE_DIR)
file mkdir $out/reports $out/views

read_db $release/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group centres in um, before legalization
set group_centres {
  scu_lane {
    95 60  275 60  455 60  635 60  815 60
    95 240  275 240  455 240  635 240  815 240
    430 150
    130 455  390 455  630 455
    880 440
  }
  keatite_scu {
    180 34  540 34  900 34  1260 34  1620 34  1980 34  2340 34  2700 34  3060 34  3420 34  3780 34  4140 34
    1950 150  2155 100  2360 150  1950 290  2155 290  2360 290
    2030 495  2290 495
    1905 667  2410 667
    760 667  1720 667  3240 667  4160 667
  }
}

# One group, in two rows: kind, master, count
set group_rows {
  {flop sg13g2_sdfrbpq_1 1 buf sg13g2_buf_8 1 mux2 sg13g2_mux2_1 1 delay sg13g2_dlygate4sd3_1 1 xor2 sg13g2_xor2_1 1}
  {inv sg13g2_inv_1 2 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 aoi sg13g2_a21oi_1 1 oai sg13g2_o21ai_1 1 tielo sg13g2_tielo 4 tiehi sg13g2_tiehi 1}
}
set tie_fanout 7

# Note every released cell's place, to prove that none moves
set before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set before [$inst getName] [$inst getLocation]
  }
}

remove_fillers

# Occupied stretches of each row: placed cells and hard placement blockages
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 $rows]
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend boxes [$blockage getBBox]
  }
}
# Sites where an earlier round's tie wiring met a marker stay free
if {[file exists $out/spares_avoid.txt]} {
  set stream [open $out/spares_avoid.txt]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line name x0 y0 x1 y1
    lappend boxes [odb::new_Rect $x0 $y0 $x1 $y1]
    puts "spares: keeping the site of $name in an earlier round free"
  }
  close $stream
}
set taken {}
foreach box $boxes {
  foreach row $rows {
    if {[$box yMin] < [lindex $row 3] && [$box yMax] > [lindex $row 1]} {
      dict lappend taken [lindex $row 1] [list [$box xMin] [$box xMax]]
    }
  }
}

# Metal2 tracks that the released wiring takes over each row, since a spare's pins need free ones
set track_pitch [[[ord::get_db_tech] findLayer Metal2] getPitchX]
set core_x0 [[$block getCoreArea] xMin]
set used_tracks {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} {
        continue
      }
      set first [expr {([$shape xMin] - $core_x0) / $track_pitch}]
      set last [expr {([$shape xMax] - $core_x0) / $track_pitch}]
      foreach row $rows {
        if {[$shape yMin] < [lindex $row 3] && [$shape yMax] > [lindex $row 1]} {
          for {set track $first} {$track <= $last} {incr track} {
            dict set used_tracks [lindex $row 1] $track 1
          }
        }
      }
    }
  }
}
proc used_share {y left width} {
  if {![dict exists $::used_tracks $y]} {
    return 0.0
  }
  set tracks [dict get $::used_tracks $y]
  set first [expr {($left - $::core_x0) / $::track_pitch}]
  set last [expr {($left + $width - $::core_x0) / $::track_pitch}]
  set used 0
  for {set track $first} {$track <= $last} {incr track} {
    if {[dict exists $tracks $track]} {
      incr used
    }
  }
  return [expr {double($used) / ($last - $first + 1)}]
}
set track_share_limit 0.34

# Signal pins of each master as x spans, which need a free Metal2 track over them
proc pin_spans {master} {
  if {[info exists ::pin_spans($master)]} {
    return $::pin_spans($master)
  }
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set ::pin_spans($master) $spans
  return $spans
}
proc pins_reachable {y left master} {
  if {![dict exists $::used_tracks $y]} {
    return 1
  }
  set tracks [dict get $::used_tracks $y]
  foreach span [pin_spans $master] {
    lassign $span x0 x1
    set free 0
    for {set track [expr {($left + $x0 - $::core_x0) / $::track_pitch}]} \
        {$::core_x0 + $track * $::track_pitch <= $left + $x1} {incr track} {
      if {![dict exists $tracks $track]} {
        set free 1
        break
      }
    }
    if {!$free} {
      return 0
    }
  }
  return 1
}

# Nearest place in a row for a cell centred at x, on the row's sites and clear of what is taken
proc fit_in_row {row master x level} {
  set width [$master getWidth]
  lassign $row x0 y0 x1 y1 orient site
  set cuts [lsort -integer -index 0 [expr {[dict exists $::taken $y0] ? [dict get $::taken $y0] : {}}]]
  set spans {}
  set start $x0
  foreach cut $cuts {
    lassign $cut cut0 cut1
    if {$cut0 > $start} {
      lappend spans [list $start $cut0]
    }
    set start [expr {max($start, $cut1)}]
  }
  if {$start < $x1} {
    lappend spans [list $start $x1]
  }
  set best {}
  foreach span $spans {
    lassign $span span0 span1
    set first [expr {$x0 + (($span0 - $x0 + $site - 1) / $site) * $site}]
    set last [expr {$x0 + (($span1 - $width - $x0) / $site) * $site}]
    if {$last < $first} {
      continue
    }
    set nearest [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
    set nearest [expr {min(max($nearest, $first), $last)}]
    foreach direction {1 -1} {
      for {set left $nearest} {$left >= $first && $left <= $last} {incr left [expr {$direction * $site}]} {
        set offset [expr {abs($left + $width / 2 - $x)}]
        if {[llength $best] && $offset >= [lindex $best 0]} {
          break
        }
        if {$level == 0 || [used_share $y0 $left $width] <= $::track_share_limit && ($level == 1 || [pins_reachable $y0 $left $master])} {
          set best [list $offset $left]
          break
        }
      }
    }
  }
  return $best
}

# Create each group's cells, largest first, each in the free sites nearest the group's centre
set spares {}
set group 0
# Sites where every pin has a free Metal2 track come first, within 40 um and then 100 um, then sites with fewer
set near [expr {40 * $dbu}]
set reach [expr {100 * $dbu}]
foreach {x_um y_um} [dict get $group_centres $design] {
  incr group
  set prefix [format "spare_g%02d" $group]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set cells {}
  foreach kinds $group_rows {
    foreach {kind master count} $kinds {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list [[$db findMaster $master] getWidth] $kind $master $index]
      }
    }
  }
  set farthest 0
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    lassign $cell width kind master index
    set best {}
    foreach {level radius} [list 2 $near 2 $reach 1 $near 1 $reach 0 $near 0 $reach] {
      if {[llength $best]} {
        break
      }
      foreach row $rows {
        set row_y [expr {([lindex $row 1] + [lindex $row 3]) / 2}]
        if {abs($row_y - $y) > $radius} {
          continue
        }
        set fit [fit_in_row $row [$db findMaster $master] $x $level]
        if {![llength $fit]} {
          continue
        }
        set distance [expr {hypot([lindex $fit 0], $row_y - $y)}]
        if {$distance <= $radius && (![llength $best] || $distance < [lindex $best 0])} {
          set best [list $distance $row [lindex $fit 1] $level]
        }
      }
    }
    if {![llength $best]} {
      error "spares: no room for ${prefix}_${kind}_$index within [expr {$reach / $dbu}] um of ($x_um, $y_um)"
    }
    if {[lindex $best 3] < 2} {
      puts "spares: ${prefix}_${kind}_$index placed where [expr {[lindex $best 3] ? {a pin} : {the cell}}] has few free Metal2 tracks"
    }
    lassign $best distance row left level
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
    $inst setOrient [lindex $row 4]
    $inst setLocation $left [lindex $row 1]
    $inst setPlacementStatus PLACED
    lappend spares [list $inst $group $kind]
    dict lappend taken [lindex $row 1] [list $left [expr {$left + $width}]]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "spares: group %d at (%s, %s), farthest cell %.1f um from the centre" $group $x_um $y_um [expr {$farthest / $dbu}]]
}
puts "spares: [llength $spares] cells in $group groups"

# Check the placement with every released cell locked
proc hold_released {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus $status
    }
  }
}
hold_released LOCKED
detailed_placement {*}$placement_options
hold_released PLACED
set moved 0
dict for {name location} $before {
  if {[[$block findInst $name] getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  error "spares: $moved released cells moved"
}

proc distance_between {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {hypot(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0, ([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0)}]
}

# Tie every input to the group's own tie cells: the flip-flop's reset high, the rest low
set tie_nets 0
for {set group 1} {$group <= [llength [dict get $group_centres $design]] / 2} {incr group} {
  set prefix [format "spare_g%02d" $group]
  set low_pins {}
  set high_pins {}
  foreach entry $spares {
    lassign $entry inst entry_group kind
    if {$entry_group != $group || $kind in {tielo tiehi}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "flop" && [$mterm getName] eq "RESET_B"} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  set high [$block findInst ${prefix}_tiehi_0]
  set net [odb::dbNet_create $block ${prefix}_tie_high]
  [$high findITerm L_HI] connect $net
  foreach iterm $high_pins {
    $iterm connect $net
  }
  $net setDoNotTouch 1
  incr tie_nets

  # Each low input goes to the nearest tie cell with room, the farthest inputs first
  set ties {}
  for {set index 0} {$index < 4} {incr index} {
    set tie [$block findInst ${prefix}_tielo_$index]
    set net [odb::dbNet_create $block ${prefix}_tie_low_$index]
    [$tie findITerm L_LO] connect $net
    lappend ties [list $tie $net]
    incr tie_nets
  }
  set ranked {}
  foreach iterm $low_pins {
    lappend ranked [list [distance_between [$iterm getInst] [lindex $ties 0 0]] $iterm]
  }
  set loads [dict create]
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set iterm [lindex $entry 1]
    set best {}
    foreach tie $ties {
      lassign $tie tie net
      if {[dict exists $loads $net] && [dict get $loads $net] >= $tie_fanout} {
        continue
      }
      set distance [distance_between [$iterm getInst] $tie]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {![llength $best]} {
      error "spares: $prefix has [llength $low_pins] low inputs for 4 tie cells"
    }
    $iterm connect [lindex $best 1]
    dict incr loads [lindex $best 1]
  }
  foreach tie $ties {
    if {![dict exists $loads [lindex $tie 1]]} {
      error "spares: [[lindex $tie 0] getName] has no load"
    }
    [lindex $tie 1] setDoNotTouch 1
  }
}
puts "spares: $tie_nets tie nets"

# Join the new cells to the supplies ahead of dont_touch, which global_connect skips, and put the fill back
global_connect
foreach entry $spares {
  [lindex $entry 0] setDoNotTouch 1
}
filler_placement $fill_cells
global_connect

# Inventory
set stream [open $out/views/spares.csv w]
puts $stream "# Spare inventory of $design, written by flow/spares.tcl"
puts $stream "instance,master,group,kind,x_um,y_um"
foreach entry $spares {
  lassign $entry inst group kind
  lassign [$inst getLocation] x y
  puts $stream [format "%s,%s,%d,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] $group $kind \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $stream

# The spares join no chain, so the chains are release 1.1's
file copy -force $release/views/chains.txt $out/views/chains.txt

write_db $out/spares_placed.odb
write_def $out/spares_placed.def
puts "spares: wrote $out/spares_placed.odb, spares_placed.def and views/spares.csv"
