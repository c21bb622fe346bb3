# Tie wiring into the placed spare database

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
set out $::env(OUT_DIR)

read_db $out/spares_placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the routing of each tie net from the routing session's DEF
set stream [open $out/spares_ties.def]
set text [read $stream]
close $stream
set section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set routes {}
foreach entry [split $section ";"] {
  if {[regexp {^\s*-\s+(spare_\S+)} $entry -> name]} {
    set start [string first "+ ROUTED" $entry]
    if {$start < 0} {
      error "spares: tie net $name has no wiring in $out/spares_ties.def"
    }
    dict set routes $name [string range $entry [expr {$start + 8}] end]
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
        error "spares: unknown layer $token in the wiring of [$net getName]"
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
        error "spares: unparsed point ( $values ) in the wiring of [$net getName]"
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
          error "spares: unparsed token $token in the wiring of [$net getName]"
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
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![dict exists $routes $name]} {
    error "spares: tie net $name is not in $out/spares_ties.def"
  }
  if {[$net getWire] ne "NULL"} {
    error "spares: tie net $name already has wiring"
  }
  encode_route $net [dict get $routes $name]
  incr nets
}
if {$nets != [dict size $routes]} {
  error "spares: $nets tie nets in the database and [dict size $routes] in the routing"
}
puts "spares: wiring of $nets tie nets copied"

# Stop on an antenna violation, which the tie nets should not have
if {[check_antennas -report_file $out/reports/spares_antennas.rpt]} {
  error "spares: antenna violations, see $out/reports/spares_antennas.rpt"
}

write_db $out/spares.odb
puts "spares: wrote $out/spares.odb"
