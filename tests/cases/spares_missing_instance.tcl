# Listed spare missing
# Removes the first listed spare NOR from the database while the inventory keeps its row, for the spare check's own test.

foreach line $inventory_lines {
  lassign [split $line ,] name master group kind
  if {$kind eq "nor2"} {
    break
  }
}
set spare [$block findInst $name]
set ties {}
foreach iterm [$spare getITerms] {
  if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
    lappend ties [$iterm getNet]
  }
}
foreach net $ties {
  $net setDoNotTouch 0
}
$spare setDoNotTouch 0
odb::dbInst_destroy $spare
foreach net $ties {
  $net setDoNotTouch 1
}
puts "spares: edit $name removed"
