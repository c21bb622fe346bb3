# Empty inventory
# Keeps only the title and the header of the inventory as read, for the spare check's own test.

set inventory_lines [lrange $inventory_lines 0 1]
puts "spares: edit every row dropped from the inventory"
