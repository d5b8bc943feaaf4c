# Swap the tile's own plain flops for their scan twins
# As flow/scripts/scan_swap.tcl, but the trace ring keeps plain flops: the ring must pass
# ring_in to ring_out in every state of the tile, shift included, and its flops are
# reached from the ring ports themselves.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set ring 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix]} {
    continue
  }
  if {[string match {u_ring_*} [$inst getName]]} {
    incr ring
    continue
  }
  set twin [$db findMaster SDFH${size}_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin SDFH${size}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: $swapped flops to SDFH, $ring ring flops kept, $plain plain flops in all"
