# Scan chains of the tile's own flops, by placement
# Chains 0 to 3 run through the partitions in the RTL, from scan_in to the exchange. The
# tile's eval_clk flops are appended behind the exchange: the hub's and the port
# registers' are each split into four bands by height, and chain k takes band k of both.
# It runs east through every other one of its flops, in order of x, and back west
# through the rest, so it ends at the west edge with its scan_out pin. Chain 4 holds the
# fabric_clk flops between scan_in[4] and scan_out[4]. SDFH has only QN, so each stage
# inverts the shifted data.

set block [ord::get_db_block]
set column_width 10.0

# Clock source of a register: through clock gates and buffers to the port
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return [$inst getName]
    }
    set iterm $next
  }
}

# Orders a list of {inst x y} by columns, alternating up and down within each column
proc serpentine {flops width direction} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(floor([lindex $flop 1] / $width))}] $flop
  }
  set order [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set order [lreverse $order]
  }
  set path {}
  set up 1
  foreach column $order {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {!$up} {
      set sorted [lreverse $sorted]
    }
    lappend path {*}$sorted
    set up [expr {!$up}]
  }
  return $path
}

# East and back west, so both ends stay near the west edge
proc out_and_back {flops} {
  set outward {}
  set back {}
  foreach {even odd} [lsort -real -index 1 $flops] {
    lappend outward $even
    if {$odd ne ""} {
      lappend back $odd
    }
  }
  return [concat [serpentine $outward $::column_width east] [serpentine $back $::column_width west]]
}

# Scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [box_of $inst] left bottom right top
  dict lappend domains [clock_root [$inst findITerm CLK]] \
    [list $inst [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}
if {[lsort [dict keys $domains]] ne {eval_clk fabric_clk}} {
  error "scan flops see clock sources [dict keys $domains], expected eval_clk and fabric_clk"
}

# Chains: head net, flops in order, scan_out port
set middle [expr {[[$block getDieArea] xCenter] / double([$block getDbUnitsPerMicron])}]
set sides {west {} east {}}
foreach flop [dict get $domains eval_clk] {
  dict lappend sides [expr {[lindex $flop 1] < $middle ? "west" : "east"}] $flop
}
proc band {flops chain} {
  set by_height [lreverse [lsort -real -index 2 $flops]]
  set total [llength $by_height]
  return [lrange $by_height [expr {$chain * $total / 4}] [expr {($chain + 1) * $total / 4 - 1}]]
}
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set flops [concat [band [dict get $sides west] $chain] [band [dict get $sides east] $chain]]
  set port [$block findBTerm "scan_out\[$chain\]"]
  lappend chains [$port getNet] [out_and_back $flops] $port
}
set scan_in [$block findBTerm "scan_in\[4\]"]
set head [$scan_in getNet]
if {$head eq "NULL"} {
  set head [odb::dbNet_create $block "scan_in\[4\]"]
  $scan_in connect $head
}
lappend chains $head [out_and_back [dict get $domains fabric_clk]] [$block findBTerm "scan_out\[4\]"]

set lengths {}
foreach {previous path port} $chains {
  # A chain must not end on a synchronizer's first stage.
  set last [lindex $path end 0]
  if {[regexp {sync.*stage1} [$last getName]]} {
    set path [concat [lrange $path 0 end-2] [lrange $path end end] [lrange $path end-1 end-1]]
  }
  foreach flop $path {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The port moves onto the last flop's output. A tie cell left without loads goes.
  set old [$port getNet]
  set kept [expr {$old ne "NULL"}]
  $port disconnect
  if {$old ne "NULL" && [$old getBTermCount] == 0} {
    set loads [lsearch -all -inline [lmap iterm [$old getITerms] {$iterm isInputSignal}] 1]
    if {[llength $loads] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
      set kept 0
    }
  }
  # A net left with the port's name would be written out as the port itself, with two drivers.
  if {$kept && [$old getName] eq [$port getName]} {
    $old rename "[$port getName]_chain"
  }
  $port connect $previous
  lappend lengths [llength $path]
}

puts "scan stitch: chains of [join $lengths {, }] flops behind the partitions' and on fabric_clk"
