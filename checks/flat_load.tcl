# Flat tile session in sta: every level's final netlist and parasitics, one mode and corner

set flat_root [file dirname [file dirname [file normalize [info script]]]]
set flat_failures {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {rule text} {
  puts "FAIL $rule: $text"
  lappend ::flat_failures $rule
}

proc in_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Text that a command prints
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Run a reading step, keep what it prints in the log, and fail the rule on any warning
proc quiet {rule what command} {
  set text [uplevel 1 [list captured $command]]
  puts -nonewline $text
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {[llength $warnings]} {
    fail $rule "[llength $warnings] warnings $what, first: [lindex $warnings 0]"
  }
}

set flat_mode [setting FLAT_MODE func]
set flat_corner [setting FLAT_CORNER slow]
set flat_signoff [setting FLAT_SIGNOFF $flat_root/build/signoff]
set flat_work [setting FLAT_DIR $flat_root/build/flat]/$flat_mode/$flat_corner
set flat_process [dict get {slow SS fast FF} $flat_corner]
set flat_partitions {ep_cluster ep_exchange}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Inputs
# Each level's files are where a sign-off run of that level leaves them, unless
# FLAT_NETLIST_<level> or FLAT_SPEF_<level> names another file. FLAT_SDC_<mode> or FLAT_SDC
# names other constraints.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${vt}_${flat_process}_nldm_${date}.lib.gz
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${flat_process}_nldm_220123.lib
}
set macro_libs [lsort [glob -nocomplain $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]]
set netlists {}
set spefs {}
foreach level [concat ep_tile $flat_partitions] {
  dict set netlists $level [setting FLAT_NETLIST_$level $flat_signoff/$level/layout/final.v]
  dict set spefs $level [setting FLAT_SPEF_$level $flat_signoff/$level/parasitics/$flat_process.spef]
}
set flat_sdc [setting FLAT_SDC [setting FLAT_SDC_$flat_mode $flat_root/constraints/ep_tile_$flat_mode.sdc]]

proc check_inputs {} {
  set missing 0
  if {![llength $::macro_libs]} {
    fail missing "no macro Liberty in $::lib_dir"
    incr missing
  }
  foreach file [concat $::cell_libs [dict values $::netlists] [dict values $::spefs] $::flat_sdc] {
    if {![file isfile $file]} {
      fail missing $file
      incr missing
    }
  }
  if {$missing} {
    error "$missing input files missing"
  }
}

# Clock gate views
# The kit's clock gates give their falling arc a condition on ENA and SE. With the
# test enable held high that condition disables the unconditioned rising arc as
# well, so in shift mode no rising edge would pass a gate. We read copies without
# the condition, as sign-off does.
proc mended_liberty {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    return $path
  }
  file mkdir $::flat_work/liberty
  set copy $::flat_work/liberty/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# SPEF with the divider that its names were written with
proc read_parasitics {path args} {
  set divider /
  set file [open $path]
  while {[gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

# Leaf instances that no Liberty cell stands behind
proc check_links {} {
  set unlinked {}
  foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
      lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  if {[llength $unlinked]} {
    fail unlinked "[llength $unlinked] instances have no cell or module, first: [lrange $unlinked 0 4]"
  }
}

proc partition_instances {} {
  set found {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {$master in $::flat_partitions && ![$inst is_leaf]} {
      dict lappend found $master [get_full_name $inst]
    }
  }
  foreach level $::flat_partitions {
    if {![dict exists $found $level]} {
      fail unlinked "no instance of $level is linked to its netlist"
    }
  }
  return $found
}

# Parasitic annotation
# Every driver with a net must see parasitics on all of its loads. Partition port
# nets are joined to the top's nets through the instance pins, so a partition SPEF
# that does not match its netlist shows up here as well. Outputs left open (the
# tree builder's dummy loads) have no net and are not counted.
set annotation_bar_pct 99.9

proc check_annotation {} {
  set text [captured report_parasitic_annotation]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unreadable annotation report: $text"
  }
  set drivers [llength [all_inputs]]
  set open 0
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_leaf] && [$pin is_driver]} {
      if {[$pin net] eq "NULL"} {
        incr open
      } else {
        incr drivers
      }
    }
  }
  set annotated [expr {$drivers - ($unannotated - $open) - $partial}]
  set pct [expr {$drivers ? 100.0 * $annotated / $drivers : 0.0}]
  puts [format "parasitics: %d of %d driven nets fully annotated (%.3f%%), %d not at all, %d partly, %d open outputs" \
    $annotated $drivers $pct [expr {$unannotated - $open}] $partial $open]
  if {$annotated < $drivers} {
    set shown {}
    foreach line [split [captured {report_parasitic_annotation -report_unannotated}] \n] {
      set pin [get_pins -quiet [string trim $line]]
      if {[llength $shown] < 25 && ([llength $pin] != 1 || [$pin net] ne "NULL")} {
        lappend shown $line
      }
    }
    puts [join $shown \n]
  }
  if {$pct < $::annotation_bar_pct} {
    fail parasitics [format "%.3f%% of driven nets fully annotated, the bar is %.1f%%" $pct $::annotation_bar_pct]
  }
}

# Clock path slew limits as the SDC sets them, for the clock check
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::flat_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [get_name $clock]
    if {![dict exists $::clock_slew_limits $name] || $slew < [dict get $::clock_slew_limits $name]} {
      dict set ::clock_slew_limits $name $slew
    }
  }
  ::sta::flat_set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}

# Constraints on the built tree, as sign-off reads them
# The SDC's port delays count from the register nearest the mean clock arrival.
# In the top's own sign-off the partitions are timing views, so that mean is over
# the top's registers. Flat, the helper would take every register of the tile and
# could pick a reference pin inside a partition, so while the SDC is read it is
# shown the top's own register clock pins alone.
proc read_top_constraints {} {
  set ::clock_tree_built 1
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set found [all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} {
      return $found
    }
    set top [top_instance]
    set own {}
    foreach pin $found {
      if {[[$pin instance] parent] eq $top} {
        lappend own $pin
      }
    }
    return $own
  }
  set failed [catch {quiet sdc "reading $::flat_sdc" {read_sdc $::flat_sdc}} message]
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
  if {$failed} {
    error $message
  }
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      puts "port budgets count from [join [split $key ,] {, at }]"
    }
  }

  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc load_flat_tile {} {
  puts "flat tile, $::flat_mode mode, $::flat_corner corner"
  check_inputs
  file mkdir $::flat_work

  # Libraries
  suppress_msg 1212
  foreach lib $::cell_libs {
    if {[string match *_SEQ_* $lib]} {
      set lib [mended_liberty $lib]
    }
    read_liberty $lib
  }
  foreach lib $::macro_libs {
    read_liberty $lib
  }

  # Netlists
  quiet unlinked "linking the netlists" {
    dict for {level netlist} $::netlists {
      read_verilog $netlist
    }
    link_design ep_tile
  }
  check_links
  set partitions [partition_instances]
  dict for {level names} $partitions {
    puts "$level: [join $names {, }]"
  }

  # Parasitics
  # The top goes first: reading a top-level net replaces whatever a partition's
  # port net had added to it, while a partition's port net joins the top's. For
  # the same reason no SPEF is reduced as it is read.
  set top_spef [dict get $::spefs ep_tile]
  quiet parasitics "reading $top_spef" {
    read_parasitics $top_spef
  }
  dict for {level names} $partitions {
    foreach name $names {
      quiet parasitics "reading [dict get $::spefs $level] into $name" {
        read_parasitics [dict get $::spefs $level] -path $name
      }
    }
  }
  check_annotation

  # Constraints
  read_top_constraints
}

# Load, run the check's body, and give the verdict
proc flat_check {name body} {
  set start [clock seconds]
  if {[catch {
    load_flat_tile
    uplevel 1 $body
  } message]} {
    fail error [lindex [split $message \n] 0]
  }
  set label "flat $name, $::flat_mode $::flat_corner"
  puts [format "%s: %d s" $label [expr {[clock seconds] - $start}]]
  if {[llength $::flat_failures]} {
    puts "FAILED $label: [join [lsort -unique $::flat_failures] {, }]"
    exit 1
  }
  puts "PASS $label"
}
