# The fix's spare flip-flop loses its scan input, so that it heads a ninth chain
set spare [$block findInst spare_g16_flop_0]
if {$spare eq "NULL"} {
  error "floorplan_spare_flop_head: no spare_g16_flop_0 in this layout"
}
$spare setDoNotTouch 0
set open_net [odb::dbNet_create $block selftest_open_scan_in]
set scan_input [$spare findITerm SCD]
$scan_input disconnect
$scan_input connect $open_net
