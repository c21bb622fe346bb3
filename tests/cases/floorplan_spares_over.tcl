# Fifty more spare buffers, which take the lane past the spare ceiling
set master [[ord::get_db] findMaster sg13g2_buf_16]
set core [$block getCoreArea]
for {set index 0} {$index < 50} {incr index} {
  set inst [odb::dbInst_create $block $master spare_selftest_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
