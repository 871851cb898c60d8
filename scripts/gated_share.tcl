# Gated flop share

proc fail {message} {
  puts "gated_share: $message"
  puts "RESULT FAIL"
  exit 1
}

if {![info exists ::env(GATED_DATABASE)]} {
  fail "GATED_DATABASE is not set"
}
set database $::env(GATED_DATABASE)
if {![file isfile $database]} {
  fail "no database at $database"
}

# Read the database
puts "gated_share: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$database holds no block"
}

# Sort the instances into flops and clock gates
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match "ICG*" $name]} {
    lappend gates $inst
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    dict set flops [$inst getName] 0
  }
}
set flop_count [dict size $flops]
puts "gated_share: [llength [$block getInsts]] instances, $flop_count flops, [llength $gates] clock gates"
if {$flop_count == 0} {
  fail "no flop found"
}
if {[llength $gates] == 0} {
  fail "no clock gate found"
}

# Follow each gated clock through buffers and inverters to the flops
set unexpected {}
foreach gate $gates {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "clock gate [$gate getName] has no GCLK net"
  }
  set pending [list [$output getNet]]
  set reached 0
  set buffers 0
  set loads 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $flops [$inst getName]] && $pin eq "CLK"} {
        if {[dict get $flops [$inst getName]] != 0} {
          fail "flop [$inst getName] is reached from two clock gates"
        }
        dict set flops [$inst getName] [$gate getName]
        incr reached
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name] && $pin eq "A"} {
        # Skip the tree's dummy loads, which drive no net
        set driven [[$inst findITerm Y] getNet]
        if {$driven eq "NULL"} {
          incr loads
          continue
        }
        lappend pending $driven
        incr buffers
      } else {
        lappend unexpected "[$inst getName] ($name pin $pin) behind [$gate getName]"
      }
    }
  }
  puts "gated_share: [$gate getName] drives $reached flops through $buffers buffers, $loads dummy loads"
}
if {[llength $unexpected] > 0} {
  foreach line $unexpected {
    puts "gated_share: cannot classify $line"
  }
  fail "[llength $unexpected] gated clock pins are neither flops nor buffers"
}

# Count the gated flops
set gated 0
dict for {name gate} $flops {
  if {$gate != 0} {
    incr gated
  }
}
set share [expr {100.0 * $gated / $flop_count}]
puts "gated_share: $gated of $flop_count flops behind [llength $gates] clock gates"
puts [format "FIGURE gated_flop_pct %.1f" $share]
puts "RESULT PASS"
