# Load on a spare output
# Drives input A of a design inverter from the first listed spare inverter, for the spare check's own test.

foreach line $inventory_lines {
  lassign [split $line ,] name master group kind
  if {$kind eq "inv"} {
    break
  }
}
set spare [$block findInst $name]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![$inst isDoNotTouch] && [[$inst findITerm A] getNet] ne "NULL"} {
    set load $inst
    break
  }
}
set net [odb::dbNet_create $block spare_load_edit]
[$load findITerm A] disconnect
[$load findITerm A] connect $net
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
puts "spares: edit $name/Y drives [$load getName]/A"
