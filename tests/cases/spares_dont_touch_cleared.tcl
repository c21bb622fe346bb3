# Spare without dont_touch
# Clears dont_touch on the first listed spare buffer, for the spare check's own test.

foreach line $inventory_lines {
  lassign [split $line ,] name master group kind
  if {$kind eq "buf"} {
    break
  }
}
[$block findInst $name] setDoNotTouch 0
puts "spares: edit $name no longer dont_touch"
