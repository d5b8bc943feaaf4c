# Scan chains by placement
# Four balanced chains, each in its own band of the core. A chain runs east through
# the upper half of its band and back west through the lower half, so both of its
# ends lie near the west edge with the scan ports. SDFH has only QN, so each stage
# inverts the shifted data.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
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

# Scan flops
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict set roots [clock_root [$inst findITerm CLK]] 1
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y]
}
if {[dict size $roots] != 1} {
  error "scan flops see [dict size $roots] clock sources ([dict keys $roots]), chains would mix them"
}
set total [llength $flops]
if {$total < 2 * $chain_count} {
  error "only $total scan flops"
}

# Orders a list of {inst x y} by columns, alternating up and down within each
# column, west to east or east to west.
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

# Chains
# The flops are split by height into equal bands, chain 0 at the top.
set by_height [lreverse [lsort -real -index 2 $flops]]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set path [concat \
    [serpentine [lrange $band 0 [expr {$half - 1}]] $column_width east] \
    [serpentine [lrange $band $half end] $column_width west]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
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

  # The RTL ties the output low: drop that net and its driver, and move the port
  # onto the last flop's output.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [$tied getBTermCount] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] {$iterm isInputSignal}] 0]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  lappend lengths [llength $path]
}

# Constant drivers and buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && ![$net isSpecial] && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}

puts "scan stitch: $total flops in chains of [join $lengths {, }], $removed dead drivers removed"
