# Tie nets of the spares, routed around the released wiring

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
set out $::env(OUT_DIR)
file mkdir $out/reports

# Start from the DEF in a session of its own, from which only the tie wiring is taken
read_def $out/spares_placed.def
set block [ord::get_db_block]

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
  if {[string match spare_* [$net getName]]} {
    error "spares: tie net [$net getName] is already routed"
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
set stream [open $out/spares_placed.def]
set text [read $stream]
close $stream
set section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set patches 0
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [string match spare_* $name] || [string first RECT $entry] < 0} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || ![$net isSpecial]} {
    error "spares: net $name of the DEF is not held"
  }
  set special_wire [lindex [$net getSWires] 0]
  foreach {match layer x y x0 y0 x1 y1} [regexp -all -inline \
      {(\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry] {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
      error "spares: unparsed patch of $name on $layer"
    }
    odb::dbSBox_create $special_wire [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
      [expr {$x + $x1}] [expr {$y + $y1}] NONE
    incr patches
  }
}
puts "spares: $patches patches of the released nets held as well"
if {$patches != [regexp -all {RECT} $section]} {
  error "spares: $patches of [regexp -all {RECT} $section] patches held"
}
set ties [llength [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] spare_*]]
puts "spares: $held released nets held as $shapes special shapes, $ties tie nets to route"

# Route the tie nets on Metal1 to Metal3
# With Metal1 and Metal2 alone the router still left 160 markers after 19 rounds, because released Metal2
# already takes up to half the tracks over the spares. Via3 and every layer above stay as released.
set_routing_layers -signal Metal1-Metal3
global_route -congestion_report_file $out/reports/congestion_spares.rpt -verbose
detailed_route -output_drc $out/reports/spares_drc.rpt -droute_end_iter 30 -verbose 1
set boxes {}
if {[file exists $out/reports/spares_drc.rpt]} {
  set report [open $out/reports/spares_drc.rpt]
  set boxes [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
  close $report
}
puts "spares: [expr {[llength $boxes] / 5}] router markers"

# Note the spares beside each marker, so that the next placement round keeps their sites free
if {[llength $boxes]} {
  set dbu [$block getDbUnitsPerMicron]
  set avoid [open $out/spares_avoid.txt a]
  foreach {match x0 y0 x1 y1} $boxes {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[string match spare_* [$inst getName]] && [$box xMin] <= ($x1 + 1) * $dbu && [$box xMax] >= ($x0 - 1) * $dbu
          && [$box yMin] <= ($y1 + 1) * $dbu && [$box yMax] >= ($y0 - 1) * $dbu} {
        puts $avoid "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        puts "spares: [$inst getName] is beside a marker at ($x0, $y0)"
      }
    }
  }
  close $avoid
  error "spares: the tie nets leave [expr {[llength $boxes] / 5}] router markers, see $out/reports/spares_drc.rpt"
}

write_def $out/spares_ties.def
puts "spares: wrote $out/spares_ties.def"
