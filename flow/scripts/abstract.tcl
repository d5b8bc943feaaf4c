# Abstract LEF and Liberty timing view of a partition, one corner a session
#
# With both corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top, so this session reads the
# libraries of ABSTRACT_CORNER alone. The clock pin's driver (CLOCK_SDC_FILE) is
# left out on purpose: its delay would be counted into every arc of the view.

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner $::env(ABSTRACT_CORNER)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]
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

# One corner
# Standard cells come ahead of the macros, so the SDC units are ps and fF.
set process [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $build/$source.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Parasitics of the stage
# Before the tree the clock stays ideal. write_timing_model adds any source
# latency to the arcs, so that is zeroed in every case.
set spef $build/$source.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $source]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set view $build/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# Before the tree is built the clock pin feeds every register over one unbuffered net,
# and the model reports that net's delay as the block's clock tree (over 2 ns at the slow
# corner), which the top would take as insertion delay. With the clock still ideal inside,
# the clock tree arcs are dropped from the view.
if {![regexp {^[4-6]_} $source]} {
  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group {}
    }
    if {$depth > 0 || [regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth [expr {-[regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {clock_tree_path} [join $group \n]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set file [open $view w]
  puts -nonewline $file [join $kept \n]
  close $file
}

# The LEF does not depend on the corner and comes with the slow view.
# Obstructions cover every layer the partition uses, so the top routes over it on M7.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
