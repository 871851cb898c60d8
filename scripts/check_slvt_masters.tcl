# Master count of a database

read_db $::env(CHECK_DATABASE)
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}
set handle [open $::env(CHECK_OUTPUT) w]
dict for {key count} $counts {
  puts $handle "$key $count"
}
close $handle
puts "check_slvt: [dict size $counts] masters written to $::env(CHECK_OUTPUT)"
