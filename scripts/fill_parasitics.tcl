# Parasitics of the final layout with its metal fill

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set kind $::env(FILL_KIND)
set reports $::env(FILL_OUT)
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $reports
read_db $out/final.odb

# Draw the fill as one grounded special net
# Floating fill couples less than grounded fill, so this extraction is the pessimistic one.
if {$kind eq "fill"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wire [odb::dbSWire_create [odb::dbNet_create $block fill_metal] ROUTED]
  [$block findNet fill_metal] setSpecial
  [$block findNet fill_metal] setSigType GROUND
  set stream [open $::env(FILL_BOXES)]
  set boxes 0
  while {[gets $stream line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    incr boxes
  }
  close $stream
  if {$boxes == 0} {
    puts "fill-parasitics: FAIL no fill boxes in $::env(FILL_BOXES)"
    exit 1
  }
  puts "fill-parasitics: $boxes fill boxes on net fill_metal"
}

# Extract as the final stage does, with the corner's spread
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $reports/${design}_${kind}_$corner.spef
puts "fill-parasitics: wrote $reports/${design}_${kind}_$corner.spef"
