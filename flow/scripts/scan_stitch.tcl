set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set ring_chain [expr {$chain_count - 1}]

# CLOCK DOMAINS AND LEAF GATES
# A flop's clock is traced back through clock gates and buffers to its port.
# The gate or port that drives its clock pin directly is its leaf group: the
# tree builder balances the flops of one group closely, and branches of
# different gates only coarsely, so a chain joins two groups as seldom as it
# can.
proc clock_port {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc leaf_group {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

array set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [clock_port $clock_net]
  if {$port ni {clk ring_clk}} {
    utl::error FLW 920 "[$inst getName] is clocked from '$port'."
  }
  lassign [$inst getLocation] x y
  lappend groups($port,[leaf_group $clock_net]) [list $inst $x $y]
}

# CHAIN ORDER
# Groups are taken from west to east by their mean x. Inside a group the
# flops run in columns 10 um wide, north and south in turn. The list is then
# cut into chains of equal length, so a chain crosses from one group to the
# next only where the list does.
set column_dbu [expr {10 * [$block getDbUnitsPerMicron]}]
proc group_order {flops column_dbu} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_dbu}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc domain_order {domain column_dbu} {
  upvar groups groups
  set keyed {}
  foreach name [array names groups $domain,*] {
    set sum 0
    foreach flop $groups($name) {
      incr sum [lindex $flop 1]
    }
    lappend keyed [list [expr {$sum / [llength $groups($name)]}] $name]
  }
  set ordered {}
  set group_count 0
  foreach item [lsort -integer -index 0 $keyed] {
    set ordered [concat $ordered [group_order $groups([lindex $item 1]) $column_dbu]]
    incr group_count
  }
  puts "Scan order of $domain: [llength $ordered] flops in $group_count leaf groups"
  return $ordered
}

set clk_flops [domain_order clk $column_dbu]
set ring_flops [domain_order ring_clk $column_dbu]

set chains {}
set total [llength $clk_flops]
set strips [expr {$chain_count - 1}]
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * $total / $strips}]
  set last [expr {($chain + 1) * $total / $strips - 1}]
  lappend chains [lrange $clk_flops $first $last]
}
lappend chains $ring_flops

# Joints between leaf groups, the joints that hold repair has to mend
set joints 0
foreach chain $chains {
  set previous ""
  foreach flop $chain {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    if {$previous != "" && $net != $previous} {
      incr joints
    }
    set previous $net
  }
}
puts "Scan joints between leaf groups: $joints"

# The RTL ties scan_out low. A port buffer, if the placer added one, is kept
# and its input moved to the chain.
proc scan_out_sink {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return $bterm
}

# The RTL leaves scan_in unread, so the placer's port buffering passes it
# by. Each scan_in port gets a buffer at the port here, as scan_out does
# below; later repair had buffered all but scan_in[10] in pass4, whose first
# flop lay near its port.
proc scan_in_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $::port_buffer_master ${name}_buffer]
  set chain_net [odb::dbNet_create $block ${name}_chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  lassign [port_location $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::port_buffers
  return $chain_net
}

# Port buffers for scan_out ports that have none: BUFx4, the port driver of
# the constraints, placed just inside the core beside the port
set ::port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::port_buffers 0
proc port_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

# STITCH
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [scan_in_net scan_in\[$chain\]]
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] == "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
    puts $chain_file "$chain [$inst getName]"
  }
  set sink [scan_out_sink scan_out\[$chain\]]
  $sink disconnect
  if {[string match *dbBTerm $sink]} {
    # No port buffer: one is placed at the port, so that the port meets a
    # buffer and not the chain's last flop
    set port_net [odb::dbNet_create $block scan_out_${chain}_port]
    $sink connect $port_net
    set buffer [odb::dbInst_create $block $::port_buffer_master scan_out_${chain}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [port_location $sink] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::port_buffers
  } else {
    $sink connect $previous
  }
  lappend lengths [llength [lindex $chains $chain]]
}
close $chain_file
puts "Scan chain lengths: $lengths"
puts "Scan port buffers added: $::port_buffers"

# Tie cells left without a load go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net != "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# SUPPLIES OF THE NEW CELLS
global_connect
