# Clock tree arcs of a written timing view
#
# write_timing_model picks the earliest and latest sinks by their whole latency, a hardened
# block's own clock tree arc included, but writes only the network part of it. Where that sink
# is a partition's clock pin the view would lose the partition's tree (about 240 to 340 ps at
# SS at the tile), so each clock tree arc is written again with the latency that
# report_clock_latency -include_internal_latency gives for the same clock and edges.

proc clock_latencies {clock} {
  if {[get_clocks -quiet $clock] eq ""} {
    error "clock_latencies: no clock named $clock"
  }
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set latencies {}
  set pair {}
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set pair $from,$to
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> min max]} {
      if {$pair eq ""} {
        error "clock_latencies: latency line outside an edge pair for $clock"
      }
      dict set latencies $pair,min $min
      dict set latencies $pair,max $max
      set pair {}
    }
  }
  if {[dict size $latencies] == 0} {
    error "clock_latencies: no latency read for $clock"
  }
  return $latencies
}

proc rewrite_clock_tree_arcs {view} {
  # Timing as the model saw it
  unset_timing_derate
  set file [open $view]
  set lines [split [read $file] \n]
  close $file

  set pin {}
  set kind {}
  set sense {}
  set edge {}
  set latencies {}
  set count 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
      set kind {}
      set sense {}
      set edge {}
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
      if {![dict exists $latencies $pin]} {
        dict set latencies $pin [clock_latencies $pin]
      }
    } elseif {[regexp {timing_sense\s*:\s*(\w+)} $line -> sense]} {
    } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head old tail]} {
      set opposite [dict get {rise fall fall rise} $edge]
      set from [expr {$sense eq "negative_unate" ? $opposite : $edge}]
      set key $from,$edge,$kind
      if {![dict exists $latencies $pin $key]} {
        error "rewrite_clock_tree_arcs: no $from -> $edge $kind latency for $pin"
      }
      set new [dict get $latencies $pin $key]
      if {$new < $old - 0.01} {
        error "rewrite_clock_tree_arcs: $pin $kind $edge latency $new below the written $old"
      }
      puts [format "clock tree arc %s %s %s: %.2f -> %.2f" $pin $kind $edge $old $new]
      set line "$head[format %.5f $new]$tail"
      set edge {}
      incr count
    }
    lappend out $line
  }
  if {$count == 0} {
    error "rewrite_clock_tree_arcs: no clock tree arc in $view"
  }

  set file [open $view w]
  puts -nonewline $file [join $out \n]
  close $file
}
