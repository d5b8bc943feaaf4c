# Reset distribution tree
# The synchronized reset reaches every register's reset gate unregistered, and the
# placement repair leaves it a daisy chain of buffers across the block, longer than the
# 60% of the period that the reset keeps inside. The chain is taken out and a two-level
# tree is placed instead: one buffer for each tile of the core, at its loads' centroid,
# and one for each column of tiles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_port eval_rst_n
set tile_size 45.0

# Buffers of the present tree, below the port's own buffer
proc tree_below {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [tree_below [[$inst findITerm Y] getNet]] below_buffers below_loads
      lappend buffers {*}$below_buffers
      lappend loads {*}$below_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads]
}
set port_net [[$block findBTerm $reset_port] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "$reset_port is not buffered at its port"
}
set root_net [[$port_buffer findITerm Y] getNet]
lassign [tree_below $root_net] chain loads

# The chain is taken apart in the database: remove_buffers with a name that it does not
# match strips every buffer of the design.
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
foreach buffer $chain {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "reset tree: [llength $chain] chain buffers removed, [llength $loads] loads"

# Loads by tile
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set tiles {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column [expr {int((double($x) / $dbu - $core_left) / $tile_size)}]
  set row [expr {int((double($y) / $dbu - $core_bottom) / $tile_size)}]
  dict lappend tiles [list $column $row] $iterm
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# Tile buffers, then column buffers
# insert_buffer may add a suffix to the names it is given, so each new buffer is found
# as the driver of its loads.
set columns {}
dict for {tile iterms} $tiles {
  lassign $tile column row
  set name reset_tile_${column}_$row
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -net [$root_net getName] -load_pins [sta_pins $iterms] \
    -location [centroid $iterms] -buffer_name $name -net_name ${name}_net
  set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  dict lappend columns $column [$buffer findITerm A]
}
dict for {column iterms} $columns {
  set name reset_column_$column
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$root_net getName] -load_pins [sta_pins $iterms] \
    -location [centroid $iterms] -buffer_name $name -net_name ${name}_net
}
puts "reset tree: [dict size $tiles] tile buffers in [dict size $columns] columns"
