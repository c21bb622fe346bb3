# Spare input on a logic net
# Moves input A of the first listed spare NAND from its tie net onto the output net of a design NAND, for the spare check's own test.

foreach line $inventory_lines {
  lassign [split $line ,] name master group kind
  if {$kind eq "nand2"} {
    break
  }
}
set spare [$block findInst $name]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && ![$inst isDoNotTouch] && [[$inst findITerm Y] getNet] ne "NULL"} {
    set logic [[$inst findITerm Y] getNet]
    break
  }
}
set pin [$spare findITerm A]
set tie [$pin getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $logic
$spare setDoNotTouch 1
$tie setDoNotTouch 1
puts "spares: edit $name/A moved from [$tie getName] to [$logic getName]"
