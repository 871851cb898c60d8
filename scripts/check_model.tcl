# Port slacks of the block or of its Liberty model at one corner

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl

proc flow_fail {message} {
  puts "check_model: ERROR $message"
  exit 1
}

set corner $::env(CHECK_CORNER)
set role $::env(CHECK_ROLE)
set output $::env(CHECK_OUTPUT)
puts "check_model: $role at $corner"

# Read the corner's cells, the specification's driver among them. sta has no message
# suppression, so the model session reads the cells with their warnings.
if {[info commands suppress_message] ne ""} {
  source $platform_dir/liberty_suppressions.tcl
}
foreach lib [platform_cell_libs $corner $block_vts] {
  if {![file exists $lib]} {
    flow_fail "no Liberty $lib"
  }
  read_liberty $lib
}

if {$role eq "block"} {
  # Time the extracted block itself
  foreach lib [platform_macro_libs $block_macros] {
    read_liberty $lib
  }
  read_db $::env(CHECK_DATABASE)
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
} else {
  # Time the model inside a wrapper that only connects its pins, with the early
  # library for hold
  read_liberty $::env(CHECK_MODEL)
  read_liberty -min $::env(CHECK_EARLY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)
  read_sdc $::env(CHECK_SDC)
}

# Write each port's worst setup and hold slack, and the clock arrival at each
# reference pin of the constraints
set handle [open $output.tmp w]
set data [lmap port [all_inputs -no_clocks] {get_full_name $port}]
foreach port [all_inputs] {
  if {[get_full_name $port] ni $data} {
    puts $handle "clock [get_full_name $port]"
  }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $handle [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
if {$role eq "block"} {
  set source [open $::env(CHECK_SDC)]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $source]]]
  close $source
  foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set pin [get_pins $name]
    puts $handle [format "reference %s %s %s" $name [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]]
  }
}
close $handle
file rename -force $output.tmp $output
puts "check_model: wrote $output"
