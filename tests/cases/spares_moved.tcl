# Spare off its listed place
# Moves the first listed spare multiplexer 1 um east of its place in the inventory, for the spare check's own test.

foreach line $inventory_lines {
  lassign [split $line ,] name master group kind
  if {$kind eq "mux2"} {
    break
  }
}
set spare [$block findInst $name]
lassign [$spare getLocation] x y
$spare setDoNotTouch 0
$spare setLocation [expr {$x + $dbu}] $y
$spare setDoNotTouch 1
puts "spares: edit $name moved 1 um east"
