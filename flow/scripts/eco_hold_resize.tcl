# HOLD BY SMALLER BUFFERS UNDER THE SAME ROUTES
# Sourced by eco_vt_hold.tcl after eco_vt_fix.tcl. A hold miss that
# threshold voltage cannot mend, because every buffer on its path is RVT
# already, is mended here without a new route: a buffer on the path takes
# a slower master no wider than its own (ECO_HOLD_RESIZE_CELLS, the
# slowest first), placed so that the router's vias onto its pins land on
# the new master's pins exactly as on the old, with no other metal-1 shape
# of the new master within the spacing. The sites it frees take filler
# cells. A resize is put back where the setup slack through the cell
# falls below ECO_VT_SETUP_MARGIN_PS, or where the slew or capacitance
# violators increase. pass8 missed hold by 9.1 ps (FF) at
# u_isi.g_chain[2].slice[83]/SI from scan_in[8], through two RVT buffers
# and an RVT flop.

# Metal-1 rectangles of a master, in its own coordinates:
# a list of {name x0 y0 x1 y1}, name "" for obstructions
proc eco_hold_m1_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M1"} {
          lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M1"} {
      lappend shapes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# A rectangle on the die in a master's own coordinates, for an instance
# of that master at origin x0 y0 with the given orientation
proc eco_hold_to_local {rect x0 y0 width height orient} {
  lassign $rect a b c d
  set xs [list [expr {$a - $x0}] [expr {$c - $x0}]]
  set ys [list [expr {$b - $y0}] [expr {$d - $y0}]]
  if {$orient in {MY R180}} {
    set xs [list [expr {$width - [lindex $xs 1]}] [expr {$width - [lindex $xs 0]}]]
  }
  if {$orient in {MX R180}} {
    set ys [list [expr {$height - [lindex $ys 1]}] [expr {$height - [lindex $ys 0]}]]
  }
  if {$orient ni {R0 MX MY R180}} {
    error "eco_hold_resize: orientation $orient"
  }
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
}

# The metal-1 picture of a master inside a window (local coordinates): the
# owner (pin name, OBS or -) of each point of a 2 nm grid
proc eco_hold_picture {shapes window} {
  lassign $window x0 y0 x1 y1
  set picture {}
  for {set x [expr {$x0 + 1}]} {$x < $x1} {incr x 2} {
    for {set y [expr {$y0 + 1}]} {$y < $y1} {incr y 2} {
      set owner "-"
      foreach shape $shapes {
        lassign $shape name a b c d
        if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} {
          set owner [expr {$name eq "" ? "OBS" : $name}]
          break
        }
      }
      lappend picture $owner
    }
  }
  return $picture
}

# Metal-1 rectangles of the vias of an instance's nets that fall on it.
# One decoder serves every net: deleting one crashed the next.
set ::eco_hold_decoder [odb::dbWireDecoder]
proc eco_hold_via_rects {inst} {
  set bbox [$inst getBBox]
  set rects {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder $::eco_hold_decoder
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set boxes [[$decoder getTechVia] getBoxes]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        set boxes [[$decoder getVia] getBoxes]
      } else {
        continue
      }
      lassign [$decoder getPoint] px py
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} {
          continue
        }
        set rect [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                    [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        lassign $rect a b c d
        if {$c > [$bbox xMin] && $a < [$bbox xMax] && $d > [$bbox yMin] && $b < [$bbox yMax]} {
          lappend rects $rect
        }
      }
    }
  }
  return $rects
}

# Origin of the new master under the old instance, or "" where a via would
# not land as before. The window around each via reaches the metal-1
# spacing beyond it.
proc eco_hold_fit {inst new_master} {
  set old_master [$inst getMaster]
  set orient [$inst getOrient]
  set bbox [$inst getBBox]
  set height [$old_master getHeight]
  set old_width [$old_master getWidth]
  set new_width [$new_master getWidth]
  if {[$new_master getHeight] != $height || $new_width > $old_width} {
    return ""
  }
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  # The cells' pins start at the left edge: a mirrored cell keeps its right edge
  set new_x0 [expr {$orient in {MY R180} ? $x0 + $old_width - $new_width : $x0}]
  set old_shapes [eco_hold_m1_shapes $old_master]
  set new_shapes [eco_hold_m1_shapes $new_master]
  set halo $::env(ECO_HOLD_RESIZE_HALO)
  set rects [eco_hold_via_rects $inst]
  if {[llength $rects] == 0} {
    return ""
  }
  foreach rect $rects {
    lassign $rect a b c d
    set window [list [expr {$a - $halo}] [expr {$b - $halo}] [expr {$c + $halo}] [expr {$d + $halo}]]
    set old_local [eco_hold_to_local $window $x0 $y0 $old_width $height $orient]
    set new_local [eco_hold_to_local $window $new_x0 $y0 $new_width $height $orient]
    set old_picture [eco_hold_picture $old_shapes $old_local]
    set new_picture [eco_hold_picture $new_shapes $new_local]
    # The via's own rectangle, centred in the window, on the same grid
    set via_picture [eco_hold_picture [list [list VIA $halo $halo [expr {$c - $a + $halo}] \
                       [expr {$d - $b + $halo}]]] [list 0 0 [expr {$c - $a + 2 * $halo}] \
                       [expr {$d - $b + 2 * $halo}]]]
    # The pin that the via lands on
    set pin ""
    foreach old_owner $old_picture via_owner $via_picture {
      if {$via_owner eq "VIA" && $old_owner ni {- OBS}} {
        set pin $old_owner
        break
      }
    }
    if {$pin eq ""} {
      return ""
    }
    foreach old_owner $old_picture new_owner $new_picture via_owner $via_picture {
      # Where the via lay on its pin, it lies on the same pin
      if {$via_owner eq "VIA" && $old_owner eq $pin && $new_owner ne $pin} {
        return ""
      }
      # No metal of another pin or of the cell's inside comes near the via
      # that was not there before
      if {$new_owner ni [list - $pin] && $new_owner ne $old_owner} {
        return ""
      }
    }
  }
  return [list $new_x0 $y0]
}

# The router's own check around a cell: the count of its markers within
# ECO_HOLD_RESIZE_DRC_UM of the cell. The router reads some markers on
# its own routes once they are written and read back (pass8: 43 in a
# 60 um square), so the count after a resize is judged against the count
# before.
proc eco_hold_drc {inst label} {
  set bbox [$inst getBBox]
  set reach [expr {round($::env(ECO_HOLD_RESIZE_DRC_UM) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  regsub -all {[^A-Za-z0-9_.]} [$inst getName] _ name
  set file $::env(REPORTS_DIR)/5_5_eco_hold_${name}_$label.rpt
  drt::check_drc -box [list [expr {[$bbox xMin] - $reach}] [expr {[$bbox yMin] - $reach}] \
                        [expr {[$bbox xMax] + $reach}] [expr {[$bbox yMax] + $reach}]] -output_file $file
  if {![file exists $file]} {
    error "ECO HOLD RESIZE: the router's check wrote no $file"
  }
  set f [open $file]
  set count [regexp -all {violation type:} [read $f]]
  close $f
  return $count
}

proc eco_hold_limits {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_hold_resize {} {
  set margin $::env(ECO_VT_HOLD_FIX_PS)
  set setup_margin $::env(ECO_VT_SETUP_MARGIN_PS)
  set block [ord::get_db_block]
  set resized 0
  set ::eco_hold_resized {}
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
              -slack_max $margin -sort_by_slack]
  puts "ECO HOLD RESIZE: [llength $ends] hold endpoints below $margin ps"
  foreach path_end $ends {
    set end_pin [get_full_name [get_property $path_end endpoint]]
    # The buffers of the path, from its end backwards (the order of its pins)
    set buffers {}
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
    }
    foreach inst $buffers {
      set slack [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $end_pin]] 0] slack]
      if {$slack >= $margin} {
        break
      }
      set old [$inst getMaster]
      set location [$inst getLocation]
      set status [$inst getPlacementStatus]
      set limits [eco_hold_limits]
      foreach name $::env(ECO_HOLD_RESIZE_CELLS) {
        set new [[ord::get_db] findMaster $name]
        if {$new eq "NULL" || $new eq $old} {
          continue
        }
        set origin [eco_hold_fit $inst $new]
        if {$origin eq ""} {
          puts "ECO HOLD RESIZE [$inst getName]: $name does not fit under its vias"
          continue
        }
        set drc_before [eco_hold_drc $inst before]
        $inst setPlacementStatus PLACED
        $inst swapMaster $new
        $inst setLocation {*}$origin
        $inst setPlacementStatus $status
        set setup [eco_vt_worst $inst max]
        set now [eco_hold_limits]
        if {($setup ne "" && $setup < $setup_margin) || [lindex $now 0] > [lindex $limits 0]
            || [lindex $now 1] > [lindex $limits 1]} {
          $inst setPlacementStatus PLACED
          $inst swapMaster $old
          $inst setLocation {*}$location
          $inst setPlacementStatus $status
          puts "ECO HOLD RESIZE [$inst getName]: $name put back (setup $setup ps, slew and capacitance violators $now)"
          continue
        }
        incr resized
        lappend ::eco_hold_resized [list $inst $drc_before]
        puts [format "ECO HOLD RESIZE %s %s to %s on the path to %s: setup through it %s ps" \
                [$inst getName] [$old getName] $name $end_pin $setup]
        break
      }
    }
    set slack [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $end_pin]] 0] slack]
    puts [format "ECO HOLD RESIZE %s: hold %.2f ps" $end_pin $slack]
  }
  if {$resized > 0} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
  }
  # A resize that brings the router's check more markers stops the stage
  set worse 0
  foreach item $::eco_hold_resized {
    lassign $item inst before
    set after [eco_hold_drc $inst after]
    puts "ECO HOLD RESIZE router check around [$inst getName]: $before markers before, $after after"
    if {$after > $before} {
      incr worse
    }
  }
  puts "ECO HOLD RESIZE $resized buffers resized"
  if {$worse > 0} {
    error "ECO HOLD RESIZE: the router's check found more markers around $worse resized buffers"
  }
}
