# Parasitics of a checkpoint at one corner

source $::env(CONFIG)
source $::env(FLOW_DIR)/kit.tcl
set out $::env(OUT_DIR)
set from $::env(EXTRACT_FROM)
set corner $::env(CORNER)
set spef $::env(SPEF_OUT)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Spread the capacitance to the corner as sign-off does, and the resistance with it where asked
# The ECO repairs on resistance scaled with the capacitance, as a margin over sign-off's nominal resistance.
# Each corner is extracted in a session of its own: a second extraction in one session came out scaled by
# the inverse of the first corner's factor (the fast one by 0.88 / 1.12 after the slow one).
set factors {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $factors $corner]} {
  error "extract: no capacitance factor for corner $corner"
}
set factor [dict get $factors $corner]
set resistance [expr {$::env(EXTRACT_RESISTANCE) eq "scaled" ? $factor : 1.0}]

# Extraction drops the router's patches from the database, so this session never writes it
read_db $out/$from.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor $resistance -cc_factor $factor -gndc_factor $factor
file mkdir [file dirname $spef]
write_spef $spef
puts [format "extract: wrote %s, capacitance times %.2f, resistance times %.2f" $spef $factor $resistance]
