# Spare flip-flop on a clock
# Moves CLK of the first listed spare flip-flop from its tie net onto the clock leaf of a design flip-flop, for the spare check's own test.

foreach line $inventory_lines {
  lassign [split $line ,] name master group kind
  if {$kind eq "flop"} {
    break
  }
}
set spare [$block findInst $name]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![$inst isDoNotTouch] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set clock [[$inst findITerm CLK] getNet]
    break
  }
}
set pin [$spare findITerm CLK]
set tie [$pin getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $clock
$spare setDoNotTouch 1
$tie setDoNotTouch 1
puts "spares: edit $name/CLK moved from [$tie getName] to [$clock getName]"
