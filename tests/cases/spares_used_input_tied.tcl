# Used spare still tied
# Leaves RESET_B of the used spare flip-flop on the tie net of its group's tiehi cell, for the spare check's own test.

source [file join [file dirname [info script]] spares_used.tcl]
set tie [[[$block findInst [spare_name tiehi 11]] findITerm L_HI] getNet]
set spare [$block findInst $flop]
$spare setDoNotTouch 0
join_pin $spare RESET_B $tie
$spare setDoNotTouch 1
puts "spares: edit $flop/RESET_B back on [$tie getName]"
