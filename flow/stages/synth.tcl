# Synthesis

yosys -import
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_BLOCK_DIR)/setup.tcl

set out_dir $::env(FLOW_OUT)
set threads $::env(NUM_THREADS)
set libs [concat [platform_cell_libs SS $block_vts] [platform_macro_libs $block_macros]]
set dont_use [concat {*}[lmap cell $block_dont_use {list -dont_use $cell}]]

# Read cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set parameters {}
foreach assignment $::env(FLOW_PARAMS) {
  lappend parameters -G $assignment
}
read_slang -D SYNTHESIS --ignore-assertions --threads $threads --top $block_top {*}$parameters \
  --blackboxed-module clock_gate {*}$::env(FLOW_RTL)
hierarchy -check -top $block_top

# Replace the behavioural clock gate by the ICG, test enable on SE
techmap -map $::env(FLOW_DIR)/lib/clock_gate_map.v c:* t:clock_gate %i
hierarchy -check -top $block_top

# Coarse synthesis, flat, Booth multipliers
synth -top $block_top -flatten -booth -run :fine
synth -top $block_top -flatten -booth -noabc -run fine:check

# Drop assertions and prints, which have no cells
chformal -remove
delete {t:$print}

# Name each register cell after the wire it drives
yosys rename -wire
opt -purge

# Flops without DFFHQx4, which has no scan twin
dfflibmap -liberty [platform_seq_lib SS [lindex $block_vts 0]] {*}$dont_use
opt

setundef -zero

# Map logic for delay at SS
set abc_constraints $out_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[vt_tag [lindex $block_vts 0]]"
puts $handle "set_load 3.898"
close $handle
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -D $block_clock_period_ps -constr $abc_constraints -script $abc_script \
  {*}[concat {*}[lmap lib $libs {list -liberty $lib}]] {*}$dont_use
splitnets
opt_clean -purge

set tie_tag [vt_tag [lindex $block_vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L
insbuf -buf BUFx2_ASAP7_75t_$tie_tag A Y

# Check and write
tee -o $out_dir/synth_check.rpt check
check -assert -mapped
tee -o $out_dir/synth_stat.rpt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Count cells in total, flops and by Vt
proc count_cells {pattern} {
  return [lindex [tee -q -s result.string select -count $pattern] 0]
}
set handle [open $out_dir/synth_cells.rpt w]
set total [count_cells {t:*_ASAP7_75t_*}]
puts $handle [format "%-12s %8d" cells $total]
puts $handle [format "%-12s %8d" flops [count_cells t:DFF*]]
puts $handle [format "%-12s %8d" clock_gates [count_cells t:ICG*]]
puts $handle [format "%-12s %8d" macros [count_cells t:fakeram*]]
foreach vt {LVT RVT SLVT} {
  set count [count_cells t:*_ASAP7_75t_[vt_tag $vt]]
  puts $handle [format "%-12s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $handle
