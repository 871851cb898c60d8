# Scan flop swap

source $::env(FLOW_DIR)/lib/flow.tcl
flow_load 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  flow_fail "no scan_en net"
}

# Replace every flop by its scan twin of the same drive and name. scan_replace crashes
# on this platform, and the twin has two more pins, so odb's swapMaster refuses it.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    lappend plain "$name ($master_name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend plain "$name ($master_name)"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }

  # Scan enable from its port. Until the chains are stitched each scan input takes the
  # flop's own output, which needs no tie cell and times as a short loop.
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
if {[llength $plain] > 0} {
  flow_fail "[llength $plain] flops have no scan twin: [lrange $plain 0 4]"
}
puts "Scan: $swapped flops swapped"

global_connect
flow_check_supplies
flow_read_sdc
flow_check_constraints
flow_write 3_scan
