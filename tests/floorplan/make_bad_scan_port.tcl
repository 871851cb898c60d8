# Misplaced scan port for the negative test

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move scan_out[6] back to the middle of the south edge, far west of its chain
set bterm [$block findBTerm "scan_out\[6\]"]
if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
  error "no placed scan_out\[6\] in $::env(GOOD_DATABASE)"
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
set was [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

# Take the M5 track nearest the middle that no other pin is near
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] origin count step
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set x [expr {$origin + round(double($middle - $origin) / $step) * $step}]
set busy 1
while {$busy} {
  set busy 0
  foreach other [$block getBTerms] {
    foreach bpin [$other getBPins] {
      foreach shape [$bpin getBoxes] {
        if {$other ne $bterm && abs(([$shape xMin] + [$shape xMax]) / 2 - $x) < 3 * $step && [$shape yMin] == 0} {
          set busy 1
        }
      }
    }
  }
  if {$busy} {
    incr x $step
  }
}
place_pin -pin_name "scan_out\[6\]" -layer M5 -location [list [expr {double($x) / $dbu}] [expr {$height / 2}]] \
  -pin_size [list $width $height]
puts [format "bad scan port: scan_out\[6\] moved from %.3f to %.3f um" $was [expr {double($x) / $dbu}]]

write_db $::env(BAD_DATABASE)
