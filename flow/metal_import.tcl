# Changed nets' wiring into the placed database of the metal-only ECO

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
set out $::env(OUT_DIR)

read_db $out/metal_placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the nets to route, by their names without escapes
set stream [open $out/metal_nets.txt]
set wanted {}
foreach name [split [string trim [read $stream]] "\n"] {
  dict set wanted [string map {\\ {}} $name] $name
}
close $stream

# Read the routing of each of them from the routing session's DEF
set stream [open $out/metal_routed.def]
set text [read $stream]
close $stream
set section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set routes {}
foreach entry [split $section ";"] {
  if {[regexp {^\s*-\s+(\S+)} $entry -> name] && [dict exists $wanted [string map {\\ {}} $name]]} {
    set start [string first "+ ROUTED" $entry]
    if {$start >= 0} {
      dict set routes [string map {\\ {}} $name] [string range $entry [expr {$start + 8}] end]
    }
  }
}

# Encode each tie net's paths, points, vias and patches as the DEF gives them
proc encode_route {net route} {
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $route]]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set layer ""
  set x 0
  set y 0
  set index 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set layer ""
      incr index
    } elseif {$layer eq ""} {
      set layer [$::tech findLayer $token]
      if {$layer eq "NULL"} {
        error "metal: unknown layer $token in the wiring of [$net getName]"
      }
      $encoder newPath $layer ROUTED
      incr index
    } elseif {$token eq "("} {
      set close [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } elseif {[llength $values] == 2} {
        $encoder addPoint $x $y
      } else {
        error "metal: unparsed point ( $values ) in the wiring of [$net getName]"
      }
      set index [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
      incr index 7
    } else {
      set via [$::tech findVia $token]
      if {$via eq "NULL"} {
        set via [$::block findVia $token]
        if {$via eq "NULL"} {
          error "metal: unparsed token $token in the wiring of [$net getName]"
        }
        $encoder addVia $via
      } else {
        $encoder addTechVia $via
      }
      incr index
    }
  }
  $encoder end
}
set nets 0
dict for {plain name} $wanted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name in the placed database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }

  # A tie net that lost every load keeps its tie cell alone, with nothing to route
  if {![dict exists $routes $plain]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "metal: net $name has no wiring in $out/metal_routed.def"
    }
    puts "metal: $name joins nothing now and has no wiring"
    continue
  }
  encode_route $net [dict get $routes $plain]
  incr nets
}
puts "metal: wiring of $nets nets copied"

# Note the nets whose antennas the routing session's jumpers left, for the next pass
set stream [open $out/metal_antennas_left.txt w]
if {[check_antennas -report_file $out/reports/metal_antennas.rpt]} {
  set report [open $out/reports/metal_antennas.rpt]
  foreach {match name} [regexp -all -inline -line {^Net: (\S+)} [read $report]] {
    puts $stream $name
    puts "metal: antenna violation left on $name"
  }
  close $report
}
close $stream

write_db $out/metal.odb
puts "metal: wrote $out/metal.odb"
