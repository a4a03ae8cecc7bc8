# ROUTE OF THE ECO NETS ONLY
# The router on its own takes a pass over every tile of a routed block (36
# minutes on pass8e). Here every other net is set aside for the route: its
# wire is detached, its shapes near the ECO nets become obstructions, and
# the net is marked special, so that the router sees only the ECO nets. The
# detached wires are attached again afterwards, untouched.
read_db [file join $::env(RESULTS_DIR) $::env(ECO_INPUT)]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set start [clock seconds]

# NETS TO ROUTE
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set eco_nets [dict create]
foreach name $names {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO ROUTE NETS: no net $name"
  }
  if {[$net isSpecial]} {
    error "ECO ROUTE NETS: $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set eco_nets $name $net
}
puts "ECO ROUTE NETS: [dict size $eco_nets] nets to route"

# WINDOWS
# Each ECO net's pins widened by the margin, filed in bins of 20 um
set margin_um [expr {[info exists ::env(ECO_ROUTE_MARGIN_UM)] ? $::env(ECO_ROUTE_MARGIN_UM) : 10}]
set margin [expr {round($margin_um * $units)}]
set bin [expr {20 * $units}]
set windows [dict create]
dict for {name net} $eco_nets {
  set box [$net getTermBBox]
  set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $window x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend windows $i,$j $window
    }
  }
}

proc eco_in_windows {x0 y0 x1 y1} {
  set bin $::bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $::windows $i,$j]} {
        continue
      }
      foreach window [dict get $::windows $i,$j] {
        lassign $window a b c d
        if {$x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b} {
          return 1
        }
      }
    }
  }
  return 0
}

# OTHER NETS SET ASIDE
# A net's pins bound its wire to within the margin, except for detours
# longer than that; such shapes stay out of the obstructions, and the
# router's check after the route would show them.
set aside {}
set obstructions {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set box [$net getTermBBox]
  if {$wire ne "NULL" && [eco_in_windows [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          set rects [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        } else {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          set rects {}
          foreach via_box [$via getBoxes] {
            lappend rects [list [$via_box getTechLayer] [expr {[$point getX] + [$via_box xMin]}] \
                             [expr {[$point getY] + [$via_box yMin]}] [expr {[$point getX] + [$via_box xMax]}] \
                             [expr {[$point getY] + [$via_box yMax]}]]
          }
        }
        foreach rect $rects {
          lassign $rect layer x0 y0 x1 y1
          if {[eco_in_windows $x0 $y0 $x1 $y1]} {
            lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  if {$wire ne "NULL"} {
    $wire detach
  }
  # The router stops on a special net with guides (DRT-0218): they are kept
  # here and made again afterwards.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  lappend aside $net $wire $guides
}
puts "ECO ROUTE NETS: [expr {[llength $aside] / 3}] nets set aside,\
  [llength $obstructions] obstructions, [expr {[clock seconds] - $start}] s"

# GLOBAL AND DETAILED ROUTE
# The flow's routing layers and layer adjustments, and detailed_route with
# the flow's arguments (ORFS detail_route.tcl: none of its optional
# settings is set for this platform)
source [file join [file dirname [info script]] .. .. flow scripts grt_prepare.tcl]
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_route_nets_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_nets_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
set violations [detailed_route_num_drvs]
puts "ECO ROUTE NETS: router finished with $violations markers, [expr {[clock seconds] - $start}] s"

# OTHER NETS BACK
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach {net wire guides} $aside {
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  foreach item $guides {
    lassign $item layer via_layer x0 y0 x1 y1 congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

set unrouted {}
dict for {name net} $eco_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]

# The windows, in um, for the router's check afterwards
set file [open $::env(REPORTS_DIR)/eco_route_nets_windows.txt w]
dict for {name net} $eco_nets {
  set box [$net getTermBBox]
  puts $file [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin] - $margin) / $units}] \
                [expr {double([$box yMin] - $margin) / $units}] [expr {double([$box xMax] + $margin) / $units}] \
                [expr {double([$box yMax] + $margin) / $units}]]
}
close $file
if {$violations > 0 || $unrouted ne ""} {
  error "ECO ROUTE NETS FAIL: $violations markers, unrouted: $unrouted"
}
puts "ECO ROUTE NETS DONE in [expr {[clock seconds] - $start}] s"
