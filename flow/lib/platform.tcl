# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM
set platform_tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set platform_site asap7sc7p5t

# Vt tags as the cell names end (L, R, SL)
proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc platform_cell_lefs {vts} {
  global platform_dir
  set lefs {}
  foreach vt $vts {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

# Liberty of one corner (SS, TT or FF) in the given Vt flavours
proc platform_cell_libs {corner vts} {
  global platform_lib_dir
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $platform_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc platform_seq_lib {corner vt} {
  global platform_lib_dir
  return $platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Macros have one typical view, used at every corner
proc platform_macro_lefs {macros} {
  global platform_dir
  return [lmap macro $macros {string cat $platform_dir/lef/$macro.lef}]
}

proc platform_macro_libs {macros} {
  global platform_lib_dir
  return [lmap macro $macros {string cat $platform_lib_dir/$macro.lib}]
}
