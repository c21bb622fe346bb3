# Spare input left open
# Takes input B of the first listed spare NOR off its tie net and leaves it unconnected, for the spare check's own test.

foreach line $inventory_lines {
  lassign [split $line ,] name master group kind
  if {$kind eq "nor2"} {
    break
  }
}
set spare [$block findInst $name]
set pin [$spare findITerm B]
set tie [$pin getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$spare setDoNotTouch 1
$tie setDoNotTouch 1
puts "spares: edit $name/B taken off [$tie getName] and left open"
