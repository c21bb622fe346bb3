# Floorplan and scan check

source $::env(CONFIG)
set stage $::env(CHECK_STAGE)
set odb $::env(OUT_DIR)/$stage.odb
set failures 0
set open_items 0

proc result {status item text} {
  puts [format "check: %-4s %-16s %s" $status $item $text]
  if {$status eq "FAIL"} {
    incr ::failures
  } elseif {$status eq "OPEN"} {
    incr ::open_items
  }
}

# Read the layout with its cells and blocks
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $design at $stage, $odb"

# Apply a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)]} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets of the plan, by level
if {$design eq "scu_lane"} {
  set target_utilization 0.54
  set orientations {*u_ram_capture.u_macro R0 *u_ram_edge.u_macro R0}
  set pin_sides {
    sample_word* bottom phase* bottom expect_valid bottom reg_* bottom evt_* bottom
    trace_freeze bottom clk bottom rst_n bottom scan_en bottom test_mode bottom
    expect_data* top capture_data* top capture_fail* top
    scan_in* left scan_out* right
  }
  set top_layer Metal5
  set supply_layer TopMetal1
} else {
  set target_utilization 0.50
  set orientations {u_lane0 R0 u_lane1 R0 u_lane2 R0 u_lane3 R0 *u_ram_even.u_macro MX *u_ram_odd.u_macro R0}
  set pin_sides {
    sample_word* bottom strobe_word* bottom clk bottom rst_n bottom scan_clk bottom scan_en bottom test_mode bottom
    expect_data* top expect_valid top capture_data* top capture_fail* top capture_valid top
    pclk top presetn top psel top penable top pwrite top paddr* top pwdata* top prdata* top pready top pslverr top
    scan_in* left scan_out* right
  }
  set top_layer TopMetal1
  set supply_layer TopMetal2
}
set utilization_tolerance 0.015
set placed_utilization_ceiling 0.70
set max_channel 25.0
set strip_aspect {5.5 6.5}
set max_die_area 3.0e6
set max_strip_gap 1.0
set chains_per_level 8

# Sort the instances into cells and blocks
set die [$block getDieArea]
set core [$block getCoreArea]
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
puts [format "check: die %.2f x %.2f um, %d cells, %d blocks" [um [$die dx]] [um [$die dy]] [llength $cells] [llength $blocks]]

# Check block placement: status, grid, inside the core, no overlap
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set bad {}
foreach inst $blocks {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name leaves the core"
  }
  foreach other $blocks {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
if {[llength $bad]} {
  result FAIL macros [join $bad "; "]
} else {
  result PASS macros "[llength $blocks] blocks placed, on the grid, inside the core, apart"
}

# Check orientations
set bad {}
foreach {pattern orientation} $orientations {
  set found 0
  foreach inst $blocks {
    if {[string match $pattern [$inst getName]]} {
      incr found
      if {[$inst getOrient] ne $orientation} {
        lappend bad "[$inst getName] is [$inst getOrient], not $orientation"
      }
    }
  }
  if {$found != 1} {
    lappend bad "$found blocks match $pattern"
  }
}
if {[llength $bad]} {
  result FAIL orientation [join $bad "; "]
} else {
  result PASS orientation [join $orientations " "]
}

# Check the halos: no row and no cell within a halo of a block
set bad {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $blocks {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  if {[info exists lane_north_halo] && [[$inst getMaster] getName] eq "scu_lane"} {
    set y1 [expr {[$box yMax] + round($lane_north_halo * $dbu) - 1}]
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      lappend bad "row [$row getName] within the halo of [$inst getName]"
    }
  }
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cell isPlaced] && [$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
      lappend bad "cell [$cell getName] within the halo of [$inst getName]"
    }
  }
}
if {[llength $bad]} {
  result FAIL halo "[llength $bad] intrusions: [join [lrange $bad 0 4] {; }]"
} else {
  result PASS halo [format "no row or cell within %.1f um of a block, nor within %.2f um north of a lane" $macro_halo [expr {[info exists lane_north_halo] ? $lane_north_halo : $macro_halo}]]
}

# Measure utilization over the rows, which exclude the blocks and their halos
proc row_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}
proc cell_area {x0 y0 x1 y1 {all 0} {spares 0}} {
  set area 0.0
  foreach cell $::cells {
    if {!$spares && [string match spare_* [$cell getName]]} {
      continue
    }
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$all || ($x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1)} {
      set master [$cell getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}
# Count the spare cells whose centres lie in a region
proc spare_count {x0 y0 x1 y1 {all 0}} {
  set count 0
  foreach cell $::cells {
    if {![string match spare_* [$cell getName]]} {
      continue
    }
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$all || ($x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1)} {
      incr count
    }
  }
  return $count
}
# Spare cells go into the fill of a routed layout, so they are held to a ceiling of their own
# A region's figure and its count take the spares whose centres lie in it, as its cell area does.
set spare_total [spare_count 0 0 0 0 1]
set spare_ceiling 0.71
proc judge_spares {region cells rows spares} {
  if {!$::spare_total} {
    return
  }
  set utilization [expr {$cells / $rows}]
  set text [format "%s %.1f%% with %d of the level's %d spare cells (%.0f um2 of cells over %.0f um2 of rows)" $region [expr {100 * $utilization}] $spares $::spare_total $cells $rows]
  if {$utilization <= $::spare_ceiling} {
    result PASS spares [format "%s, ceiling %.0f%%" $text [expr {100 * $::spare_ceiling}]]
  } else {
    result FAIL spares [format "%s, over the ceiling of %.0f%%" $text [expr {100 * $::spare_ceiling}]]
  }
}
proc judge_utilization {region cells rows} {
  set utilization [expr {$cells / $rows}]
  set text [format "%s %.1f%% (%.0f um2 of cells over %.0f um2 of rows)" $region [expr {100 * $utilization}] $cells $rows]
  if {$::stage eq "floorplan"} {
    if {abs($utilization - $::target_utilization) <= $::utilization_tolerance} {
      result PASS utilization [format "%s, target %.0f%%" $text [expr {100 * $::target_utilization}]]
    } else {
      result FAIL utilization [format "%s, target %.0f%% +- %.1f" $text [expr {100 * $::target_utilization}] [expr {100 * $::utilization_tolerance}]]
    }
  } elseif {$utilization <= $::placed_utilization_ceiling} {
    result PASS utilization [format "%s after placement and repair, ceiling %.0f%%" $text [expr {100 * $::placed_utilization_ceiling}]]
  } else {
    result FAIL utilization [format "%s after placement and repair, over the ceiling of %.0f%%" $text [expr {100 * $::placed_utilization_ceiling}]]
  }
}

# Find the regions of the top: lanes, channels and the centre
if {$design ne "scu_lane"} {
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $blocks {expr {[[$inst getMaster] getName] eq "scu_lane" ? $inst : [continue]}}]]
  if {[llength $lanes] != 4} {
    result FAIL regions "[llength $lanes] lanes found, not 4"
  } else {
    set lane_box [[lindex $lanes 0] getBBox]
    # The centre runs from the corridor to the north strip, over the lanes' height
    set band_y0 [$lane_box yMin]
    set band_y1 [expr {[$die yMax] - round(ceil($north_strip_height / 3.78) * 3.78 * $dbu)}]
    set centre_x0 [[[lindex $lanes 1] getBBox] xMax]
    set centre_x1 [[[lindex $lanes 2] getBBox] xMin]
    set channel [expr {round(ceil($channel_width / 0.48) * 0.48 * $dbu)}]
    set centre_x0 [expr {$centre_x0 + $channel}]
    set centre_x1 [expr {$centre_x1 - $channel}]

    # Check channel widths, ends included, and the strip's aspect
    set edges [list [$die xMin]]
    foreach lane [lrange $lanes 0 1] {
      lappend edges [[$lane getBBox] xMin] [[$lane getBBox] xMax]
    }
    lappend edges $centre_x0 $centre_x1
    foreach lane [lrange $lanes 2 3] {
      lappend edges [[$lane getBBox] xMin] [[$lane getBBox] xMax]
    }
    lappend edges [$die xMax]
    set widths {}
    foreach {left right} $edges {
      lappend widths [format %.2f [um [expr {$right - $left}]]]
    }
    if {[tcl::mathfunc::max {*}$widths] <= $max_channel} {
      result PASS channels "widths $widths um, at most $max_channel"
    } else {
      result FAIL channels "widths $widths um, over $max_channel"
    }
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {$aspect >= [lindex $strip_aspect 0] && $aspect <= [lindex $strip_aspect 1]} {
      result PASS aspect [format "strip %.2f to 1" $aspect]
    } else {
      result FAIL aspect [format "strip %.2f to 1, target %s to 1" $aspect [join $strip_aspect " to "]]
    }

    # Check the die area, and that the corridor, lanes and north strip fill the die's height
    set area [expr {[um [$die dx]] * [um [$die dy]]}]
    if {$area <= $max_die_area} {
      result PASS die_area [format "%.3f mm2, at most %.1f" [expr {$area / 1e6}] [expr {$max_die_area / 1e6}]]
    } else {
      result FAIL die_area [format "%.3f mm2, over %.1f" [expr {$area / 1e6}] [expr {$max_die_area / 1e6}]]
    }
    set corridor_planned [expr {ceil($corridor_height / 3.78) * 3.78}]
    set north_strip_planned [expr {ceil($north_strip_height / 3.78) * 3.78 + 3.78}]
    set corridor_measured [um [expr {$band_y0 - [$die yMin]}]]
    set north_measured [um [expr {[$die yMax] - [$lane_box yMax]}]]
    set gap [expr {max(0.0, $corridor_measured - $corridor_planned) + max(0.0, $north_measured - $north_strip_planned)}]
    set text [format "corridor %.2f um, lanes %.2f um, north strip %.2f um" $corridor_measured [um [$lane_box getDY]] $north_measured]
    if {$gap <= $max_strip_gap} {
      result PASS empty_bands "$text, no band beyond the planned ones"
    } else {
      result FAIL empty_bands [format "%s, %.2f um beyond the planned corridor and north strip" $text $gap]
    }

    # Judge the centre over its logic block and loop trace band, the rows left beside no SRAM
    if {$stage eq "floorplan"} {
      judge_utilization "top centre" [cell_area 0 0 0 0 1] [row_area $centre_x0 $band_y0 $centre_x1 $band_y1]
    } else {
      set outside_cells [expr {[cell_area 0 0 0 0 1] - [cell_area $centre_x0 $band_y0 $centre_x1 $band_y1]}]
      set outside_spares [expr {$spare_total - [spare_count $centre_x0 $band_y0 $centre_x1 $band_y1]}]
      puts [format "check: cell area outside the top centre (corridor, north strip, channels) %.0f um2 with %d spare cells" $outside_cells $outside_spares]
      judge_utilization "top centre" [cell_area $centre_x0 $band_y0 $centre_x1 $band_y1] [row_area $centre_x0 $band_y0 $centre_x1 $band_y1]
      judge_spares "top centre" [cell_area $centre_x0 $band_y0 $centre_x1 $band_y1 0 1] [row_area $centre_x0 $band_y0 $centre_x1 $band_y1] \
        [spare_count $centre_x0 $band_y0 $centre_x1 $band_y1]
    }
  }
} else {
  judge_utilization "lane" [cell_area 0 0 0 0 1] [row_area [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  judge_spares "lane" [cell_area 0 0 0 0 1 1] [row_area [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [spare_count 0 0 0 0 1]
}

# Check pin sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set bad {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  incr checked
  if {$expected eq ""} {
    lappend bad "$name has no planned side"
  } elseif {[side_of $bterm] ne $expected} {
    lappend bad "$name is on the [side_of $bterm] edge, not $expected"
  }
}
if {[llength $bad]} {
  result FAIL pin_sides "[llength $bad] of $checked pins: [join [lrange $bad 0 5] {; }]"
} else {
  result PASS pin_sides "$checked pins on their planned edges"
}

# Check that each pin's bits sit over its own column, west to east
proc pin_x {name} {
  set bterm [$::block findBTerm $name]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set bad {}
if {$design eq "scu_lane"} {
  set column [expr {double([$die dx]) / 8}]
  for {set pin 0} {$pin < 8} {incr pin} {
    set previous -1
    for {set bit [expr {16 * $pin}]} {$bit < 16 * ($pin + 1)} {incr bit} {
      set x [pin_x "sample_word\[$bit\]"]
      if {$x < $pin * $column || $x > ($pin + 1) * $column} {
        lappend bad "sample_word\[$bit\] outside the column of pin $pin"
      }
      if {$x <= $previous} {
        lappend bad "sample_word\[$bit\] out of order"
      }
      set previous $x
    }
  }

  # North ports over the side region east of the SRAMs, pin by pin
  set side_x 0
  foreach inst $blocks {
    set side_x [expr {max($side_x, [[$inst getBBox] xMax] + round($macro_halo * $dbu))}]
  }
  set previous -1
  for {set pin 0} {$pin < 8} {incr pin} {
    set names {}
    for {set bit [expr {4 * $pin}]} {$bit < 4 * ($pin + 1)} {incr bit} {
      lappend names "expect_data\[$bit\]"
    }
    for {set bit [expr {4 * $pin}]} {$bit < 4 * ($pin + 1)} {incr bit} {
      lappend names "capture_data\[$bit\]"
    }
    lappend names "capture_fail\[$pin\]"
    foreach name $names {
      set x [pin_x $name]
      if {$x < $side_x} {
        lappend bad "$name over the SRAM block"
      }
      if {$x <= $previous} {
        lappend bad "$name out of order"
      }
      set previous $x
    }
  }
  set text "sample bits of each pin over its own column, expected and captured bits over the side region, in order"
} else {
  foreach lane $lanes {
    set index [string index [$lane getName] end]
    foreach {bus width} {sample_word 128 expect_data 32 capture_data 32 capture_fail 8} {
      for {set bit 0} {$bit < $width} {incr bit} {
        set iterm [$lane findITerm "$bus\[$bit\]"]
        set box [$iterm getBBox]
        set lane_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set die_bit [expr {$index * $width + $bit}]
        if {abs([pin_x "$bus\[$die_bit\]"] - $lane_x) > $dbu} {
          lappend bad "$bus\[$die_bit\] is not over [$lane getName]/$bus\[$bit\]"
        }
      }
    }
  }
  set text "every lane's die pins within 1 um of its own lane pins"
}
if {[llength $bad]} {
  result FAIL pin_order "[llength $bad] pins: [join [lrange $bad 0 5] {; }]"
} else {
  result PASS pin_order $text
}

# Check routing layers: the flow's setting, signal pins and supply pins
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bad {}
if {$max_routing_layer ne $top_layer} {
  lappend bad "the flow routes to $max_routing_layer, the plan to $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          lappend bad "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend bad "[$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$stage ne "floorplan" && ($bterm eq "NULL" || [llength [$bterm getBPins]] == 0)} {
    lappend bad "no $net pins"
  }
}
if {[llength $bad]} {
  result FAIL layers [join [lrange $bad 0 5] "; "]
} else {
  result PASS layers "signals up to $top_layer, supply pins on $supply_layer"
}

# Check that every supply pin of every instance is on its net
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$stage eq "floorplan"} {
  result PASS supplies "not joined until the grid stage"
} elseif {[llength $bad]} {
  result FAIL supplies "[llength $bad] supply pins off their nets: [join [lrange $bad 0 5] {; }]"
} else {
  result PASS supplies "every supply pin on VDD or VSS"
}

# Count scan chains: a chain starts at each scan flop whose scan input comes from anything but another scan flop
# Buffers and inverters on the way are looked through, so a head is fed by a port, a lane, or a lockup latch.
# scan_driver gives the master and the instance that the walk ends on.
proc scan_driver {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list port ""]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
      return [list $master [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list unknown ""]
}
# A spare flip-flop is in a chain once a fix has joined it: its scan output feeds another scan flop's scan input,
# or its own scan input comes from a scan flop. It then counts as a scan flop, and as a head if nothing scan-ready feeds it.
set feeds_chain [dict create]
foreach cell $cells {
  set scan_input [$cell findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  dict set feeds_chain [lindex [scan_driver [$scan_input getNet]] 1] 1
}
set scan_flops 0
set stitched 0
set heads 0
set spare_flops 0
set spare_chained 0
foreach cell $cells {
  set scan_input [$cell findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  set net [$scan_input getNet]
  set source [expr {$net eq "NULL" ? "none" : [lindex [scan_driver $net] 0]}]
  if {[string match spare_* [$cell getName]]} {
    if {![dict exists $feeds_chain [$cell getName]] && ![string match sg13g2_sdfrb* $source]} {
      incr spare_flops
      continue
    }
    incr spare_chained
  }
  incr scan_flops
  if {$net eq "NULL"} {
    continue
  }
  incr stitched
  if {![string match sg13g2_sdfrb* $source]} {
    incr heads
  }
}
proc flops {count} {
  return [expr {$count == 1 ? "1 spare flop" : "$count spare flops"}]
}
set spare_text [expr {$spare_chained ? " ([flops $spare_chained] among them)" : ""}]
if {$spare_flops} {
  append spare_text ", [flops $spare_flops] in none"
}
if {$scan_flops == 0} {
  result FAIL chains "no scan flops: the flops were not made scan-ready"
} elseif {$stitched == 0} {
  result OPEN chains "$scan_flops scan flops, none stitched yet, so the $chains_per_level chains are not counted"
} elseif {$heads != $chains_per_level} {
  result FAIL chains "$heads chains, not $chains_per_level ($stitched of $scan_flops scan flops stitched$spare_text)"
} else {
  result PASS chains "$heads chains, $stitched of $scan_flops scan flops stitched$spare_text"
}

# Sum up
if {$failures > 0} {
  puts "check: FAIL $failures items failed, $open_items open"
  exit 1
}
if {$open_items > 0} {
  puts "check: OPEN every checked item passed, $open_items open (not judged, see above)"
  exit 0
}
puts "check: PASS"
