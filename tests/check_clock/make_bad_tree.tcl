# Damaged clock tree for the negative test

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
if {$delay_cell eq "NULL"} {
  error "no HB4xp67_ASAP7_75t_L in the database"
}

# First instance whose name, without escapes, starts with the prefix
proc find_instance {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "no instance $prefix* in $::env(GOOD_DATABASE)"
}

# Put delay cells between a register's clock pin and its leaf net
proc delay_clock {prefix count} {
  global block delay_cell
  set inst [find_instance $prefix]
  set clock_pin [$inst findITerm CLK]
  set previous [$clock_pin getNet]
  lassign [$inst getLocation] x y
  $clock_pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_cell bad_delay_[$inst getId]_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block bad_delay_net_[$inst getId]_$index]
    [$buffer findITerm Y] connect $previous
  }
  $clock_pin connect $previous
  puts "bad tree: $count delay cells in front of [$inst getName]/CLK"
}

# Push one output register off the mean arrival and one register port flop off the cfg_clk tree
delay_clock {u_reduction.out_i_q[7]} 3
delay_clock {u_reg_port_cfg.reg_ack_q} 3

write_db $::env(BAD_DATABASE)
