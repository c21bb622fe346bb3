# Synthesis

source $::env(CONFIG)
set top $design
set out $::env(OUT_DIR)
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Keep flops to the two that have scan twins, and clock gates to the wrappers
set dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
  sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read kit cells and memories as black boxes
yosys read_liberty -lib $lib
foreach macro $rtl_macros {
  yosys read_liberty -lib $sram_lib/${macro}_slow_1p08V_125C.lib
}

# Read the RTL, with hardened blocks left as black boxes
set slang_args {}
foreach block $black_boxes {
  lappend slang_args --blackboxed-module $block
}
yosys read_slang --top $top {*}$slang_args {*}$::env(RTL)
yosys hierarchy -check -top $top

# Drop the blocks' parameters from their instances, which the netlist readers refuse
# Each block is built with its own defaults, so the values carry nothing here.
foreach block $black_boxes {
  yosys tee -q -o $out/black_box_cells.txt dump t:$block
  set dump [open $out/black_box_cells.txt]
  set parameters [lsort -unique [regexp -all -inline {parameter \\\S+} [read $dump]]]
  close $dump
  foreach parameter $parameters {
    yosys setparam -unset [string range $parameter 11 end] t:$block
  }
}

# Map to generic logic, flattened
yosys synth -top $top -flatten
yosys opt -purge

# Name each flop after the register it holds
yosys rename -wire -suffix _reg t:\$_DFF* t:\$_SDFF* t:\$_DFFE* t:\$_SDFFE*

# Map flops and logic to the kit
yosys dfflibmap -liberty $lib {*}$dont_use_args
yosys abc -liberty $lib -D $period_ps {*}$dont_use_args
yosys opt_clean -purge

# Tie constants and number the unnamed cells
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys setundef -zero
yosys splitnets
yosys insbuf -buf sg13g2_buf_1 A X
yosys rename -enumerate
yosys opt_clean -purge
yosys check -assert

# Write the netlist and its size
yosys tee -o $out/synth_stat.txt stat -liberty $lib
yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth_names.v

# Number the private nets in the order the cells use them, where the level asks for it
# The top's synthesis gave three different numberings of the same netlist in 20 runs, and each sent the
# layout elsewhere. The lane's gave one in 12.
if {[info exists number_private_nets] && $number_private_nets} {
  exec python3 $::env(FLOW_DIR)/net_names.py $out/synth_names.v $out/synth.v >@ stdout
} else {
  file copy -force $out/synth_names.v $out/synth.v
}
