# Hand-off timing view of one level at one corner, and its abstract with the slow view
# Each corner is a session of its own: with several corners loaded, write_timing_model gives
# the fast view the slow clock-to-output. The SDC is read without its driving cells, since
# the model counts a clock port's driving cell into every arc.

set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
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

read_db $::env(HANDOFF_DB)

# Constraints without driving cells
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set sdc $out/${level}_view_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc
source $platform/setRC.tcl

read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

source [file join [file dirname [info script]] clock_tree_arcs.tcl]
rewrite_clock_tree_arcs $out/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
