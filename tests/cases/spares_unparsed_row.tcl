# Inventory row cut short
# Adds a row without its y coordinate to the inventory as read, for the spare check's own test.

lappend inventory_lines "spare_cut,sg13g2_inv_1,0,inv,12.000"
puts "spares: edit a row of five fields added to the inventory"
