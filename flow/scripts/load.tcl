# Session setup shared by the openroad stages of a partition

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Corners
# Standard cells are read ahead of the macros, so the SDC units are ps and fF.
# The macros ship one typical view, which serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# The clock pin's driver stands in a file of its own, left out of the timing views.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  read_sdc $::env(CLOCK_SDC_FILE)
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Macro instances of one master under an instance path, in name order. A count
# other than the expected one means the RTL has changed under the floorplan.
proc macros_of {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master under $pattern, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Worst setup and hold slack and setup TNS of one corner
proc report_slack {corner} {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  puts [format "%s corner: setup WNS %s TNS %s, hold WNS %s (ps)" $corner \
    [sta::format_time $setup 1] [sta::format_time $tns 1] [sta::format_time $hold 1]]
}
