# Damaged floorplan for the negative test

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

# Turn the first coefficient macro back to R0, so its pins face west
set turned ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    set turned $inst
    break
  }
}
if {$turned eq ""} {
  error "no fakeram_32x46 in $::env(GOOD_DATABASE)"
}
set status [$turned getPlacementStatus]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus $status
puts "bad floorplan: [$turned getName] turned to R0"

# Move clk from the southwest corner to the middle of the north edge
set die [$block getDieArea]
set x [expr {([$die xMax] + [$die xMin]) / 2.0 / [$block getDbUnitsPerMicron]}]
set y [expr {([$die yMax] - 120) / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name clk -layer M5 -location [list $x $y] -pin_size {0.024 0.24}
puts "bad floorplan: clk moved to the north edge at $x um"

# Move rst_n off the M5 tracks, to x = 2.000 um where it once stood
place_pin -pin_name rst_n -layer M5 -location {2.0 0.12} -pin_size {0.024 0.24}
puts "bad floorplan: rst_n moved off the M5 tracks to 2.000 um"

write_db $::env(BAD_DATABASE)
