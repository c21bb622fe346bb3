# Used spare delay cells and buffers over the limit
# Makes every spare delay cell and buffer drive a new delay cell, then adds hold cells until the share stands below the limit without the used spares and above it with them, for the hold-buffer check's own test.

set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Measure the cells as the check sorts them
set edit_cell_area 0.0
set edit_hold_area 0.0
set spare_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [string match *fill* $master_name] || [string match *decap* $master_name]} {
    continue
  }
  set edit_cell_area [expr {$edit_cell_area + [area_of $master]}]
  if {[string match spare_* [$inst getName]]} {
    if {[regexp {^sg13g2_(dlygate|buf_)} $master_name]} {
      lappend spare_cells $inst
    }
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* $master_name]} {
    set edit_hold_area [expr {$edit_hold_area + [area_of $master]}]
  }
}
if {![llength $spare_cells]} {
  error "no spare delay cell or buffer in $odb"
}

# Load each spare with a new hold cell
set index 900000
set edit_spare_area 0.0
foreach spare $spare_cells {
  set net [odb::dbNet_create $block spare_hold_edit_$index]
  set load [odb::dbInst_create $block $delay_master hold$index]
  incr index
  [$load findITerm A] connect $net
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $spare setDoNotTouch 1
  set edit_spare_area [expr {$edit_spare_area + [area_of [$spare getMaster]]}]
  set edit_hold_area [expr {$edit_hold_area + [area_of $delay_master]}]
  set edit_cell_area [expr {$edit_cell_area + [area_of $delay_master]}]
}

# Add hold cells until half the used spares' area would cross the limit
while {100.0 * ($edit_hold_area + $edit_spare_area / 2) / $edit_cell_area < $limit_pct} {
  odb::dbInst_create $block $delay_master hold$index
  incr index
  set edit_hold_area [expr {$edit_hold_area + [area_of $delay_master]}]
  set edit_cell_area [expr {$edit_cell_area + [area_of $delay_master]}]
}
puts [format "hold-buffers: edit %d spares used, %d hold cells added, %.2f%% without the used spares, %.2f%% with them" \
  [llength $spare_cells] [expr {$index - 900000}] [expr {100.0 * $edit_hold_area / $edit_cell_area}] [expr {100.0 * ($edit_hold_area + $edit_spare_area) / $edit_cell_area}]]
