# Distance limit too short
# Holds the level to 20 um, which no spread of groups meets, for the spare check's own test.

set limit 20
puts "spares: edit distance limit $limit um"
