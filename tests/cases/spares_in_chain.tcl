# Spare flip-flop in a scan chain
# Lists the first listed spare flip-flop at the head of chain 0, as read, for the spare check's own test.

foreach line $inventory_lines {
  lassign [split $line ,] name master group kind
  if {$kind eq "flop"} {
    break
  }
}
set index [lsearch -regexp $chain_lines {^chain 0 }]
set header [lindex $chain_lines $index]
regexp {length (\d+)} $header -> length
lset chain_lines $index [regsub {length \d+} $header "length [expr {$length + 1}]"]
set chain_lines [linsert $chain_lines [expr {$index + 1}] "  $name"]
puts "spares: edit $name listed at the head of chain 0"
