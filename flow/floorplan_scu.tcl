# Top floorplan

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
set out $::env(OUT_DIR)

read_verilog $out/synth.v
link_design $design

# Swap flops for their scan twins while there is no grid
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Sum the top's own cell area and find the lanes and memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set lanes {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "scu_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $lanes] != 4 || [llength $memories] != 2} {
  error "floorplan: expected four lanes and two SRAMs, found [llength $lanes] and [llength $memories]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set ram_master [[lindex $memories 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

# Snap the strip's bands to rows and sites
set site_width 0.48
set row_height 3.78
set corridor [expr {ceil($corridor_height / $row_height) * $row_height}]
set north_strip [expr {ceil($north_strip_height / $row_height) * $row_height}]
set channel [expr {ceil($channel_width / $site_width) * $site_width}]

# Size the top centre for its starting utilization at the lanes' height
# The loop trace SRAMs are stacked at the north of the centre, facing the loop trace band between them, and the
# logic fills the rest below them. The strips beside the SRAMs have no rows: they carry the APB and loop band
# wires. Utilization counts the logic block and the loop band's rows, so the centre's width follows from it.
set logic_height [expr {floor(($lane_height - 2 * $ram_height - $ram_gap - 2 * $macro_halo) / $row_height) * $row_height}]
set band_rows [expr {floor(($ram_gap - 2 * $macro_halo) / $row_height) * $row_height}]
set centre_width [expr {ceil($cell_area / $utilization / ($logic_height + $band_rows) / $site_width) * $site_width}]
set centre_width [expr {max($centre_width, ceil(($ram_width + 2 * $macro_halo + 2 * $min_side_strip) / $site_width) * $site_width)}]
set centre_height $lane_height
set die_width [expr {6 * $channel + 4 * $lane_width + $centre_width}]
set die_height [expr {ceil(($corridor + $centre_height + $north_strip) / $row_height) * $row_height}]
puts [format "floorplan: top cell area %.0f um2, centre %.2f x %.2f um with logic %.2f um tall, die %.2f x %.2f um, aspect %.2f, %.3f mm2" \
  $cell_area $centre_width $centre_height $logic_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$die_width * $die_height / 1e6}]]

# Keep the rows one site group and one row in from the die edge, so that no rail reaches it
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Routing tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the lanes west to east around the top centre, above the corridor
set x $channel
foreach name {u_lane0 u_lane1 centre u_lane2 u_lane3} {
  if {$name eq "centre"} {
    set centre_x $x
    set x [expr {$x + $centre_width + $channel}]
    continue
  }
  place_macro -macro_name $name -location [list $x $corridor] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $lane_width + $channel}]
}

# Stack the loop trace SRAMs north of the logic, their pins facing the loop trace band between them
set ram_x [expr {$centre_x + round(($centre_width - $ram_width) / 2 / $site_width) * $site_width}]
set even_y [expr {$corridor + $logic_height + $macro_halo}]
set odd_y [expr {$even_y + $ram_height + $ram_gap}]
place_macro -macro_name u_loop_trace.u_ram_even.u_macro -location [list $ram_x $even_y] -orientation MX
place_macro -macro_name u_loop_trace.u_ram_odd.u_macro -location [list $ram_x $odd_y] -orientation R0
foreach inst $memories {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: top centre from x %.2f, SRAMs at y %.2f (MX) and %.2f (R0), loop band %.2f um, side strips %.2f um" \
  $centre_x $even_y $odd_y $ram_gap [expr {$ram_x - $centre_x - $macro_halo}]]

# Cut the rows under the lanes, the SRAMs and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Drop the short row pieces left in the end channels, which the grid can't reach
# The scan port buffers sit in the corridor's reserved rows at each end instead.
foreach row [$block getRows] {
  if {[[$row getBBox] dx] <= round($channel * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Drop the rows over the lanes outside the top centre, up to the north strip
# Nothing is placed there, and empty rows would only take fill.
set lane_top [expr {round(($corridor + $lane_height) * $dbu)}]
set strip_bottom [expr {round(($die_height - $north_strip) * $dbu)}]
set column_x0 [expr {round($centre_x * $dbu)}]
set column_x1 [expr {round(($centre_x + $centre_width) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lane_top || [$box yMin] >= $strip_bottom} {
    continue
  }
  if {[$box xMin] >= $column_x0 && [$box xMax] <= $column_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width_dbu [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  set x0 [expr {max([$box xMin], $column_x0)}]
  set x1 [expr {min([$box xMax], $column_x1)}]
  odb::dbRow_destroy $row
  set sites [expr {($x1 - $x0) / $site_width_dbu}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width_dbu
  }
}

# Give the north strip two more rows over each lane's north pins, and none past the outer lanes' outer edges
# With the lanes' 10 um halo the strip kept two rows over them, and the 144 port buffers and diodes at lane 3's
# north pins filled both end to end. In a rebuild of release 1.0 they spilled into the die's north-east corner, a
# port net of lane 3 was routed 2.5 mm round the lane, and the drop there went over its share. Nothing is now
# placed in the strip's corners, the grid's weakest points.
set strip_x0 [[[lindex $lanes 0] getBBox] xMin]
set strip_x1 [[[lindex $lanes end] getBBox] xMax]
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orients [$box yMin] [$row getOrient]
  if {[$box yMin] < $lane_top || ([$box xMin] >= $strip_x0 && [$box xMax] <= $strip_x1)} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set x0 [expr {max([$box xMin], $strip_x0)}]
  set x1 [expr {min([$box xMax], $strip_x1)}]
  odb::dbRow_destroy $row
  if {$x1 > $x0} {
    odb::dbRow_create $block $name $site $x0 [$box yMin] $orient HORIZONTAL [expr {($x1 - $x0) / [$site getWidth]}] [$site getWidth]
  }
}
set strip_site [[lindex [$block getRows] 0] getSite]
set row_height_dbu [expr {round($row_height * $dbu)}]
set added 0
for {set y [expr {$lane_top + round($lane_north_halo * $dbu)}]} {$y < $lane_top + round($macro_halo * $dbu)} {incr y $row_height_dbu} {
  if {![dict exists $row_orients $y]} {
    error "floorplan: no row orientation known at y [expr {double($y) / $dbu}] um"
  }
  foreach lane $lanes {
    set x0 [$block getDieArea]
    set x0 [$x0 xMax]
    foreach iterm [$lane getITerms] {
      if {[regexp {^(expect_data|capture_data|capture_fail)\[} [[$iterm getMTerm] getName]]} {
        set x0 [expr {min($x0, [[$iterm getBBox] xMin])}]
      }
    }
    set strip_site_width [$strip_site getWidth]
    set x0 [expr {max([[$lane getBBox] xMin], ($x0 - round($port_row_reach * $dbu)) / $strip_site_width * $strip_site_width)}]
    set x1 [[$lane getBBox] xMax]
    odb::dbRow_create $block strip_row_${added} $strip_site $x0 $y [dict get $row_orients $y] HORIZONTAL \
      [expr {($x1 - $x0) / $strip_site_width}] $strip_site_width
    incr added
  }
}
puts [format "floorplan: %d north strip rows added from %.2f um over the lanes' north pins, none past x %.2f or %.2f um" $added \
  [expr {double($lane_top) / $dbu + $lane_north_halo}] [expr {double($strip_x0) / $dbu}] [expr {double($strip_x1) / $dbu}]]

# Clear the strips beside the SRAMs
set cleared 0
foreach inst $memories {
  set ram_box [$inst getBBox]
  set halo_dbu [expr {round($macro_halo * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [$ram_box yMin] - $halo_dbu && [$box yMin] < [$ram_box yMax] + $halo_dbu \
        && [$box xMin] < $column_x1 && [$box xMax] > $column_x0} {
      odb::dbRow_destroy $row
      incr cleared
    }
  }
}
puts "floorplan: $cleared row pieces cleared from the strips beside the SRAMs"

# Block the corridor except four reserved rows under the lanes
# They hold the stage 5 registers, the sample word buffers, the repeaters and the scan port buffers.
set reserved_top [expr {$corridor - ceil($macro_halo / $row_height) * $row_height}]
set reserved_bottom [expr {$reserved_top - 4 * $row_height}]
odb::dbBlockage_create $block 0 0 [expr {round($die_width * $dbu)}] [expr {round($reserved_bottom * $dbu)}]

# Place each lane's stage 5 registers in the reserved rows under that lane
# They are the registers that drive the lane's phase, freeze and reset, found through the reset mux if there is one.
# A register that synthesis shared between lanes stays with the first lane.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
foreach lane $lanes {
  set members {}
  foreach iterm [$lane getITerms] {
    if {![regexp {^(phase\[\d+\]|trace_freeze|rst_n)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [driver_of $iterm]
    if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_mux2_1"} {
      lappend members $driver
      set driver [driver_of [$driver findITerm A0]]
    }
    if {$driver ne "" && [[$driver getMaster] isSequential]} {
      lappend members $driver
    }
  }

  # Line them up in the top reserved row, from under the lane's phase pins
  set phase_pin [[$lane findITerm "phase\[0\]"] getBBox]
  set x [expr {round(([$phase_pin xMin] / $dbu) / $site_width) * $site_width}]
  set y [expr {$reserved_top - $row_height}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == round($y * $dbu)} {
      set orient [$row getOrient]
    }
  }
  set placed 0
  set members [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
  foreach inst $members {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    incr placed
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + ceil(double([[$inst getMaster] getWidth]) / $dbu / $site_width + 4) * $site_width}]
  }
  puts "floorplan: $placed stage 5 cells in the corridor under [$lane getName], of [llength $members] that drive it"
}

# Put a soft blockage over the loop trace band
# Without it the window search's histogram logic filled the band and its nets crossed the SRAM stack,
# where global route overflowed. With it the band holds the SRAMs' tie cells and the APB side's registers,
# which sit between the SRAM pins and the APB pins.
set fence_x0 [expr {round($centre_x * $dbu)}]
set fence_x1 [expr {round(($centre_x + $centre_width) * $dbu)}]
set band_blockage [odb::dbBlockage_create $block $fence_x0 [expr {round(($even_y + $ram_height + $macro_halo) * $dbu)}] \
  $fence_x1 [expr {round(($odd_y - $macro_halo) * $dbu)}]]
$band_blockage setSoft

# Keep the top's logic out of the north strip while global placement runs
# Cells pulled towards the APB pins otherwise end past the SRAM stack in the north strip, and with the strip's
# extra rows the APB bridge's held address and write data went into the strip over lane 1. A fence did that
# before, but the placer measured the fence by its bounding box and counted the lower SRAM twice, as a macro
# and as rowless area: it saw the centre 69% full where its rows are 53% full, stopped at 19% overflow with a
# fifth of the cell area over the SRAM, and legalization piled that into the logic block's top rows at 90 to
# 110%, where detailed routing left its Metal2 shorts (run 016). Without the fence the placer sees the SRAMs as
# it sees the lanes. The blockage holds only while global placement runs: the port buffers need the strip.
set north_blockage_box [list 0 [expr {round(($die_height - $north_strip) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$north_blockage_box
odb::dbStringProperty_create $block global_placement_blockages [list $north_blockage_box]
puts [format "floorplan: north strip blocked for global placement, %.2f to %.2f um" \
  [expr {[lindex $north_blockage_box 0] / double($dbu)}] [expr {[lindex $north_blockage_box 2] / double($dbu)}]]

# Put each lane's die pins directly below or above its own lane pins
set pin_layer Metal2
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set port [[$iterm getMTerm] getName]
    if {![regexp {^(sample_word|expect_data|capture_data|capture_fail)\[(\d+)\]$} $port -> bus bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set width [expr {double([$box dx]) / $dbu}]
      set height [expr {double([$box dy]) / $dbu}]
      set y [expr {$bus eq "sample_word" ? 0 : $die_height}]
      place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y] \
        -pin_size [list $width $height] -force_to_die_boundary
    }
  }
}

# Every die pin gets its port buffer at placement, the die-to-lane pins too
# Sign-off wants a buffer or pad between each port and the logic it meets, and at this level a lane's pins are
# logic. Run 016 left these 800 wires unbuffered: a second buffer for each had crowded the north strip's two
# rows at lane 3's corner on the stacked floorplan, where routes spilled into the lane.

# Strobe, clocks and test pins south of the top centre, APB and valids north of it
set centre_x1 [expr {$centre_x + $centre_width}]
set_io_pin_constraint -pin_names [get_ports {strobe_word* clk rst_n scan_clk scan_en test_mode}] -region bottom:$centre_x-$centre_x1
# Keep the APB pins over the side strips, clear of the SRAM stack
# Pins over the SRAMs sent every APB wire across both of them on TopMetal1, which overflowed there.
set west_strip [expr {$ram_x - $macro_halo}]
set east_strip [expr {$ram_x + $ram_width + $macro_halo}]
set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr* pwdata* expect_valid}] \
  -region top:$centre_x-$west_strip
set_io_pin_constraint -pin_names [get_ports {prdata* pready pslverr capture_valid}] -region top:$east_strip-$centre_x1
set_io_pin_constraint -pin_names [get_ports scan_in*] -region left:0-$corridor
set_io_pin_constraint -pin_names [get_ports scan_out*] -region right:0-$corridor
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

write_db $out/floorplan.odb
