# Used spare without a load
# Puts the design inverter back on its own driver, so that the net the used spare NAND is listed as driving has no load, for the spare check's own test.

source [file join [file dirname [info script]] spares_used.tcl]
[$load findITerm A] disconnect
[$load findITerm A] connect $term
puts "spares: edit [$load getName]/A back on [$term getName], [$qualified getName] left without a load"
