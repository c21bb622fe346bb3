# Spare left out of the inventory
# Drops the last row of the inventory as read, while its cell stays dont_touch in the database, for the spare check's own test.

set last [lsearch -all -regexp $inventory_lines {,}]
set last [lindex $last end]
puts "spares: edit dropped [lindex [split [lindex $inventory_lines $last] ,] 0] from the inventory"
set inventory_lines [lreplace $inventory_lines $last $last]
