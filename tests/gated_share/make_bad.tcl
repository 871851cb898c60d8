# Damaged copy for the gated share test

read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

# Hang a logic input on the first gated clock
set gate ""
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set gated_net [[$gate findITerm GCLK] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "NAND2x1_ASAP7_75t_L"} {
    set victim [$inst findITerm A]
    break
  }
}
$victim disconnect
$victim connect $gated_net
puts "bad database: [[$victim getInst] getName] pin A moved to [$gated_net getName]"

write_db $::env(BAD_DATABASE)
