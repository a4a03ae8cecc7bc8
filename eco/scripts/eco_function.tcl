source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
source $::env(ECO_PLAN_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# CHAIN WALK OF THE STITCH
# Only the procedures of the stitch are taken, so that the new flops are
# grouped by the same clock walk that built the chains.
set stitch [open $::env(ECO_STITCH_TCL)]
set text [read $stitch]
close $stitch
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
foreach name {clock_port leaf_group} {
  if {[info procs $name] eq ""} {
    utl::error FLW 930 "The stitch script has no procedure $name."
  }
}

# SOURCES
array set source_of {}
foreach item $eco_sources {
  set source_of([lindex $item 0]) [lrange $item 1 end]
}
set new_registers $eco_registers
array set net_of {}
set new_nets {}
set touched_nets {}

proc eco_net {name} {
  global block source_of net_of new_nets touched_nets prefix new_registers
  if {[info exists net_of($name)]} {
    return $net_of($name)
  }
  if {[info exists source_of($name)]} {
    lassign $source_of($name) kind first second
    switch $kind {
      register {
        if {$first in $new_registers} {
          set net [odb::dbNet_create $block ${prefix}net_[llength $new_nets]]
          lappend new_nets $net
        } else {
          set inst [$block findInst $first]
          if {$inst == "NULL"} {
            utl::error FLW 931 "Register $first is not in the routed database."
          }
          set iterm [$inst findITerm $second]
          set net [$iterm getNet]
          if {$net == "NULL"} {
            set net [odb::dbNet_create $block ${prefix}net_[llength $new_nets]]
            $iterm connect $net
            lappend new_nets $net
          } else {
            lappend touched_nets $net
          }
        }
      }
      port {
        set net [[$block findBTerm $first] getNet]
        lappend touched_nets $net
      }
      net {
        set net [$block findNet $first]
        if {$net == "NULL"} {
          utl::error FLW 932 "Net $first is not in the routed database."
        }
        lappend touched_nets $net
      }
      default {
        utl::error FLW 933 "Source $name of kind $kind has no place in the routed database."
      }
    }
  } else {
    set net [odb::dbNet_create $block ${prefix}net_[llength $new_nets]]
    lappend new_nets $net
  }
  set net_of($name) $net
  return $net
}

# NEW CELLS
# Gates are named afresh, registers keep the patched netlist's names
set new_insts {}
set clock_pins {}
set index 0
foreach item $eco_cells {
  lassign $item name master_name pins
  set master [$db findMaster $master_name]
  if {[lsearch -exact $new_registers $name] >= 0} {
    regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name $name
  } else {
    set inst_name ${prefix}cell_$index
    incr index
  }
  if {$master == "NULL"} {
    utl::error FLW 934 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      lappend clock_pins [list $inst $net_name]
      continue
    }
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
}
puts "ECO cells added: [llength $new_insts], registers [llength $new_registers]"

# CHANGED ENDPOINTS
set old_nets {}
foreach item $eco_endpoints {
  lassign $item inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  lappend old_nets $old
  lappend touched_nets $old
  puts "ECO endpoint $inst_name/$pin moved from [$old getName] to [[eco_net $net_name] getName]"
}

# PLACEMENT TARGETS
# Each new cell goes to the mean of the pins it meets, new cells' pins
# taken where the last round put them
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
array set target {}
foreach inst $new_insts {
  set target($inst) {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst == $inst} {
          continue
        }
        if {[info exists target($other_inst)]} {
          if {$target($other_inst) eq ""} {
            continue
          }
          lassign $target($other_inst) x y
        } else {
          lassign [pin_centre $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      set target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# FILL AROUND THE TARGETS
# Fillers within ECO_FILL_HALO_UM of a target make room, and the rest of the
# block is locked, so that detailed placement moves only the new cells.
set halo [expr {int($::env(ECO_FILL_HALO_UM) * $dbu)}]
set lifted_fill {}
foreach inst $new_insts {
  lassign $target($inst) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}
foreach other [$block getInsts] {
  if {![[$other getMaster] isFiller]} {
    continue
  }
  set box [$other getBBox]
  foreach inst $new_insts {
    lassign $target($inst) x y
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) < $halo && abs(([$box yMin] + [$box yMax]) / 2 - $y) < $halo} {
      lappend lifted_fill [list [$other getName] [$other getMaster] [$other getLocation] [$other getOrient]]
      odb::dbInst_destroy $other
      break
    }
  }
}

array set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    set status($inst) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# PIN ACCESS OF THE NEW CELLS
# The ECO route moves no other net's wire, so a new cell must sit where its
# signal pins can be reached between the wires already there. A pin counts
# as reachable on an M2 track that crosses it (the VIA12 inside the pin) if
# no M2 shape of another net lies on that track within 72 nm of the pin's
# centre (a VIA12 landing and its spacing). Each signal pin needs
# ECO_ACCESS_TRACKS such tracks. A cell that misses is put back at its
# target with a locked copy of itself over the site it left, and placed
# again, for at most ECO_ACCESS_ROUNDS rounds.
set m2 [[$db getTech] findLayer M2]
set track_ys [[$block findTrackGrid $m2] getGridY]
set need_tracks $::env(ECO_ACCESS_TRACKS)
set reach [expr {$halo + 3 * $dbu}]
set routed_here [dict create]
foreach net [concat $new_nets $touched_nets] {
  dict set routed_here [$net getName] 1
}
set windows {}
foreach inst $new_insts {
  lassign $target($inst) x y
  lappend windows [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
}
proc eco_in_window {x0 y0 x1 y1} {
  foreach window $::windows {
    lassign $window a b c d
    if {$x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b} {
      return 1
    }
  }
  return 0
}
# Other nets' M2 shapes near the targets, filed by the track they sit on
array set m2_on_track {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_here [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {![eco_in_window [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
          [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set rects {}
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $m2} {
            lappend rects [list [expr {[$point getX] + [$via_box xMin]}] [expr {[$point getY] + [$via_box yMin]}] \
                             [expr {[$point getX] + [$via_box xMax]}] [expr {[$point getY] + [$via_box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $m2} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {[eco_in_window $x0 $y0 $x1 $y1]} {
          foreach track $track_ys {
            if {$track > $y0 && $track < $y1} {
              lappend m2_on_track($track) [list $x0 $x1]
            }
          }
        }
      }
    }
  }
}
proc eco_unreachable_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set free 0
    foreach track $::track_ys {
      if {$track < [$box yMin] + 9 || $track > [$box yMax] - 9} {
        continue
      }
      set taken 0
      if {[info exists ::m2_on_track($track)]} {
        foreach span $::m2_on_track($track) {
          if {[lindex $span 0] < $centre + 72 && [lindex $span 1] > $centre - 72} {
            set taken 1
            break
          }
        }
      }
      if {!$taken} {
        incr free
      }
    }
    if {$free < $::need_tracks} {
      lappend pins "[[$iterm getMTerm] getName]:$free"
    }
  }
  return $pins
}
set keepouts {}
for {set round 0} {1} {incr round} {
  set missing {}
  foreach inst $new_insts {
    set pins [eco_unreachable_pins $inst]
    if {$pins ne ""} {
      lappend missing $inst
      puts "ECO access round $round: [$inst getName] at [$inst getLocation] lacks tracks on $pins"
    }
  }
  if {$missing eq "" || $round >= $::env(ECO_ACCESS_ROUNDS)} {
    break
  }
  foreach inst $missing {
    set copy [odb::dbInst_create $block [$inst getMaster] eco_keepout_[llength $keepouts]]
    $copy setOrient [$inst getOrient]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus LOCKED
    lappend keepouts $copy
    lassign $target($inst) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  }
  foreach inst $new_insts {
    if {[lsearch -exact $missing $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $new_insts {
    $inst setPlacementStatus PLACED
  }
}
foreach copy $keepouts {
  odb::dbInst_destroy $copy
}
if {$missing ne ""} {
  utl::error FLW 939 "[llength $missing] new cells have no placement with reachable pins after $round rounds."
}
puts "ECO pin access: every new cell's signal pins reach $need_tracks free M2 tracks, after $round rounds\
  and [llength $keepouts] sites left"

foreach inst [array names status] {
  $inst setPlacementStatus $status($inst)
}
# Fillers that no new cell overlaps go back where they were
set removed_fill {}
foreach item $lifted_fill {
  lassign $item name master location orient
  lassign $location x y
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach inst $new_insts {
    set box [$inst getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
      set overlap 1
    }
  }
  if {$overlap} {
    lappend removed_fill $name
    continue
  }
  set filler [odb::dbInst_create $block $master $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  $filler setPlacementStatus PLACED
}
puts "ECO fillers removed under new cells: [llength $removed_fill]"

set moved 0
foreach inst $new_insts {
  lassign $target($inst) x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
puts "ECO largest move from a target: [format %.2f [expr {double($moved) / $dbu}]] um"

# CLOCKS OF THE NEW REGISTERS
# A register on a gate's clock takes the leaf net of that gate's tree whose
# sinks lie nearest; one on the free clock takes the nearest leaf net that
# clocks registers straight from the port.
proc leaf_nets_below {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc nearest_leaf {leaves inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match SDF* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

foreach item $clock_pins {
  lassign $item inst net_name
  if {[regexp {^(.*)\.gclk$} $net_name -> module]} {
    set gate [$block findInst $module.u_icg.u_cell]
    if {$gate == "NULL"} {
      utl::error FLW 935 "No clock gate $module.u_icg.u_cell for [$inst getName]."
    }
    set leaves [leaf_nets_below [[$gate findITerm GCLK] getNet]]
  } elseif {$net_name eq "clk"} {
    # The walk passes buffers only, so its leaves are the ungated ones
    set leaves [leaf_nets_below [[$block findBTerm clk] getNet]]
  } else {
    utl::error FLW 936 "Clock $net_name of [$inst getName] has no rule."
  }
  set leaf [nearest_leaf $leaves $inst]
  if {$leaf eq ""} {
    utl::error FLW 937 "No clock leaf found for [$inst getName]."
  }
  [$inst findITerm CLK] connect $leaf
  lappend touched_nets $leaf
  puts "ECO clock of [$inst getName]: [$leaf getName], leaf group [leaf_group $leaf], port [clock_port $leaf]"
}

# SCAN
# The stitch grouped flops by the gate or port that clocked them before the
# tree was built. A new flop follows the nearest chain flop of its own group,
# so the chain crosses no new group boundary.
proc group_root {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [list [leaf_group $net] [clock_port $net]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set chain_file $::env(ECO_SCAN_CHAINS)
set chains {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 2} {
    lappend chains $line
  }
}
close $handle
foreach name $new_registers {
  set inst [$block findInst $name]
  set group [group_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach entry $chains {
    set other [$block findInst [lindex $entry 1]]
    if {$other == "NULL" || [group_root [[$other findITerm CLK] getNet]] ne $group} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 938 "No chain flop shares the leaf group $group of $name."
  }
  set previous [$block findInst [lindex $best 1]]
  set scan_net [[$previous findITerm QN] getNet]
  set next_si {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next_si $iterm
    }
  }
  foreach bterm [$scan_net getBTerms] {
    lappend next_si $bterm
  }
  set own_net [[$inst findITerm QN] getNet]
  foreach sink $next_si {
    $sink disconnect
    $sink connect $own_net
  }
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  lappend touched_nets $scan_net [[$previous findITerm SE] getNet]
  set position [lsearch -exact $chains $best]
  set chains [linsert $chains [expr {$position + 1}] [list [lindex $best 0] $name]]
  puts "ECO scan: $name joins chain [lindex $best 0] after [lindex $best 1], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}
set handle [open $::env(ECO_SCAN_CHAINS_OUT) w]
foreach entry $chains {
  puts $handle $entry
}
close $handle

# SWEEP
# Gates that fed only the moved endpoints go, and so on up their cones
set removed {}
set destroyed {}
set swept_inputs {}
set nets $old_nets
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver == "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fake|TIE)} $master] || [$driver isDoNotTouch]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net != "NULL" && [$input_net getSigType] eq "SIGNAL"} {
      lappend nets $input_net
      lappend swept_inputs $input_net
    }
  }
  lappend removed "[$driver getName] $master"
  odb::dbInst_destroy $driver
  lappend destroyed $net
  odb::dbNet_destroy $net
}
puts "ECO cells removed: [llength $removed]"
foreach item $removed {
  puts "  removed $item"
}

# NETS TO ROUTE
# New nets, and the nets that gained or lost a pin: a net that fed a swept
# gate and lives on keeps a wire to the gate's pin, whose VIA12 landing is
# then a lone M1 shape (the routing check's Min_Area on M1), so it is
# routed again too
set handle [open $::env(ECO_NETS_OUT) w]
set listed {}
foreach net [concat $new_nets $touched_nets $swept_inputs] {
  if {$net in $destroyed} {
    continue
  }
  set name [$net getName]
  if {$name in $listed} {
    continue
  }
  lappend listed $name
  puts $handle $name
}
close $handle
puts "ECO nets to route: [llength $listed] ([llength $new_nets] new)"

set handle [open $::env(ECO_CELLS_OUT) w]
foreach inst $new_insts {
  puts $handle "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach item $removed {
  puts $handle "removed $item"
}
close $handle

global_connect
check_placement
orfs_write_db $::env(ECO_OUTPUT)
puts "ECO FUNCTION DONE"
