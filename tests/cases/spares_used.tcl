# Spares used by a fix
# Puts the spare flip-flop of group 11 into chain 0 beside its first flop, and the group's NAND ahead of a design inverter, then lists both in a seven-column inventory, as read, for the spare check's positive test.

proc spare_name {kind group} {
  foreach line $::inventory_lines {
    lassign [split $line ,] name master listed_group listed_kind
    if {$listed_kind eq $kind && $listed_group eq $group} {
      return $name
    }
  }
  error "no spare $kind in group $group"
}

# Move a spare pin onto a net, past dont_touch on either net
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set nets [lsort -unique [list [$iterm getNet] $net]]
  set nets [lsearch -all -inline -not $nets NULL]
  set kept [lmap each $nets {$each isDoNotTouch}]
  foreach each $nets {
    $each setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach each $nets flag $kept {
    $each setDoNotTouch $flag
  }
}

# Find the chain's first two flops
set flop [spare_name flop 11]
set nand [spare_name nand2 11]
set index [lsearch -regexp $chain_lines {^chain 0 }]
set ahead [$block findInst [string trim [lindex $chain_lines [expr {$index + 1}]]]]
set behind [$block findInst [string trim [lindex $chain_lines [expr {$index + 2}]]]]
if {$ahead eq "NULL" || $behind eq "NULL"} {
  error "chain 0 does not start with two flops of the database"
}

# Join the flip-flop between them
set spare [$block findInst $flop]
$spare setDoNotTouch 0
set state [odb::dbNet_create $block spare_fix_state]
set scan [[$behind findITerm SCD] getNet]
[$behind findITerm SCD] disconnect
[$behind findITerm SCD] connect $state
[$spare findITerm Q] connect $state
foreach pin {CLK RESET_B SCE D} {
  join_pin $spare $pin [[$ahead findITerm $pin] getNet]
}
join_pin $spare SCD $scan
$spare setDoNotTouch 1
set header [lindex $chain_lines $index]
regexp {length (\d+)} $header -> length
lset chain_lines $index [regsub {length \d+} $header "length [expr {$length + 1}]"]
set chain_lines [linsert $chain_lines [expr {$index + 2}] "  $flop"]
puts "spares: edit $flop between [$ahead getName] and [$behind getName] in chain 0, Q on [$state getName]"

# Put the NAND ahead of a design inverter
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![$inst isDoNotTouch] && [[$inst findITerm A] getNet] ne "NULL"} {
    set load $inst
    break
  }
}
set term [[$load findITerm A] getNet]
set qualified [odb::dbNet_create $block spare_fix_term]
[$load findITerm A] disconnect
[$load findITerm A] connect $qualified
set spare [$block findInst $nand]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $qualified
join_pin $spare A $term
join_pin $spare B $state
$spare setDoNotTouch 1
puts "spares: edit $nand drives [$load getName]/A from [$term getName] and [$state getName]"

# List both as used
set drives [dict create $flop [$state getName] $nand [$qualified getName]]
lset inventory_lines 1 "[lindex $inventory_lines 1],drives"
for {set number 2} {$number < [llength $inventory_lines]} {incr number} {
  set line [lindex $inventory_lines $number]
  if {[string trim $line] ne ""} {
    set name [lindex [split $line ,] 0]
    lset inventory_lines $number "$line,[expr {[dict exists $drives $name] ? [dict get $drives $name] : {}}]"
  }
}
puts "spares: edit inventory of seven columns, $flop and $nand used"
