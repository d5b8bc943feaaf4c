# Flat setup and hold slack of the tile
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# Slack, startpoint and endpoint of the worst violating paths, one for each endpoint
proc worst_paths {delay count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count \
                      -endpoint_path_count 1 -slack_max 0] {
    lappend rows [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    puts [format "  %9.1f ps  %s -> %s" {*}$row]
  }
}

# Setup stands for every late check (setup, recovery, clock gating, set_max_delay
# and output delays), hold for every early one.
flat_check timing {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  puts "setup WNS [in_ps $setup] ps, TNS [in_ps $setup_tns] ps"
  puts "hold WNS [in_ps $hold] ps, TNS [in_ps $hold_tns] ps"

  # Path reports
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -format full_clock_expanded > $flat_work/$check.rpt
  }

  # A session in which nothing was timed has no slack to judge.
  foreach {check slack} [list setup $setup hold $hold] {
    if {$slack >= 1e29} {
      fail $check "no path is timed"
    } elseif {$slack < 0} {
      fail $check "WNS [in_ps $slack] ps, worst paths:"
      worst_paths [expr {$check eq "setup" ? "max" : "min"}] 10
    }
  }
}
