# Changed nets of the metal-only ECO, routed around the released wiring

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
set out $::env(OUT_DIR)
file mkdir $out/reports

# Start from the DEF in a session of its own, from which only the changed nets' wiring is taken
read_def $out/metal_placed.def
set block [ord::get_db_block]

# Read the nets to route
set stream [open $out/metal_nets.txt]
set routed {}
foreach name [split [string trim [read $stream]] "\n"] {
  dict set routed $name 1
}
close $stream

# Turn every released net into special wiring, which the router keeps as it is
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[dict exists $routed [$net getName]]} {
    odb::dbWire_destroy $wire
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
          [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
# The path iterator leaves out the router's patches, so take them from the DEF
set stream [open $out/metal_placed.def]
set text [read $stream]
close $stream
set section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set patches 0
set expected 0
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [string first RECT $entry] < 0 || [dict exists $routed $name]} {
    continue
  }
  incr expected [regexp -all {RECT} $entry]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || ![$net isSpecial]} {
    error "metal: net $name of the DEF is not held"
  }
  set special_wire [lindex [$net getSWires] 0]
  foreach {match layer x y x0 y0 x1 y1} [regexp -all -inline \
      {(\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry] {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
      error "metal: unparsed patch of $name on $layer"
    }
    odb::dbSBox_create $special_wire [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
      [expr {$x + $x1}] [expr {$y + $y1}] NONE
    incr patches
  }
}
puts "metal: $patches patches of the released nets held as well"
if {$patches != $expected} {
  error "metal: $patches of $expected patches held"
}
puts "metal: $held released nets held as $shapes special shapes, [dict size $routed] nets to route"

# Route the changed nets below the grid layers, which stay as released
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -congestion_report_file $out/reports/congestion_metal.rpt -verbose

# Mend antennas on the global routes by jumpers to a higher layer, since no diode may be added.
# The margin covers the detailed route, which came out longer than the global one on the lane.
repair_antennas -jumper_only -ratio_margin 30
detailed_route -output_drc $out/reports/metal_drc.rpt -droute_end_iter 30 -verbose 1
# A violation that the jumpers leave is reported and left to sign-off's antenna check
if {[check_antennas -report_file $out/reports/metal_antennas_route.rpt]} {
  puts "metal: antenna violations remain after jumpers, see $out/reports/metal_antennas_route.rpt"
}
set markers 0
if {[file exists $out/reports/metal_drc.rpt]} {
  set report [open $out/reports/metal_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "metal: $markers router markers"

# Note the held nets beside each marker, so that the next round routes them too
if {$markers} {
  set report [open $out/reports/metal_drc.rpt]
  set extra {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    if {![dict exists $routed $name] && [$block findNet $name] ne "NULL" && ![string match {*VDD*} $name] && ![string match {*VSS*} $name]} {
      dict set extra $name 1
    }
  }
  close $report
  set stream [open $out/metal_nets_extra.txt a]
  foreach name [dict keys $extra] {
    puts $stream $name
    puts "metal: $name is beside a marker"
  }
  close $stream
  error "metal: the changed nets leave $markers router markers, see $out/reports/metal_drc.rpt"
}

write_def $out/metal_routed.def
puts "metal: wrote $out/metal_routed.def"
