# Spare database from the spliced DEF

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
set out $::env(OUT_DIR)

read_def $out/spares_routed.def
set block [ord::get_db_block]

# Keep the spares and their tie nets out of every later repair
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr cells
  }
}
set nets 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    if {[$net getWire] eq "NULL"} {
      error "spares: tie net [$net getName] has no wiring"
    }
    $net setDoNotTouch 1
    incr nets
  }
}
puts "spares: $cells spare cells and $nets tie nets set dont_touch"

# Stop on an antenna violation, which the tie nets should not have
if {[check_antennas -report_file $out/reports/spares_antennas.rpt]} {
  error "spares: antenna violations, see $out/reports/spares_antennas.rpt"
}

write_db $out/spares.odb
puts "spares: wrote $out/spares.odb"
