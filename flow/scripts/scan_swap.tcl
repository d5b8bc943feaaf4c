# Swap plain flops for their scan twins
# SDFHx<n> keeps the D to QN function of DFFHQNx<n> and adds SI and SE. The kit's
# scan_replace crashes on these libraries, so the swap is done in odb.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix]} {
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
puts "scan swap: $swapped flops to SDFH, $plain other flops left"
