# ROUTE OF THE ECO NETS WITH EVERY OTHER NET HELD
# The router reroutes every net of a tile that it opens, so on the routed
# block it cannot be told to leave the untouched nets alone. Here it routes
# the ECO's nets in a scratch database of its own, in which every other net
# is a special net whose wire is special wiring: fixed shapes that the router
# treats as obstructions of their own net and never rips up. The routes of
# the ECO nets are then copied into the edited database, path by path from
# the router's DEF, and no other wire there is touched.
#
# Three steps, each a session of its own (ECO_ROUTE_STEP):
#   def     the edited database, without wires on the ECO nets, as DEF
#   route   scratch database from that DEF, other nets held, route, dump
#   splice  the dumped routes into the edited database
set step $::env(ECO_ROUTE_STEP)
set start [clock seconds]

proc eco_read_names {path} {
  set file [open $path]
  set names {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $file
  return $names
}

proc eco_nets {block names} {
  set nets [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO ROUTE HELD: no net $name"
    }
    if {[$net isSpecial]} {
      error "ECO ROUTE HELD: $name is a special net"
    }
    dict set nets $name $net
  }
  return $nets
}

set names [eco_read_names $::env(ECO_NETS)]
# Held nets released by earlier attempts for the corner rule (see there)
# are routed with the ECO's nets
set released {}
if {[file exists $::env(ECO_RELEASED)]} {
  set released [eco_read_names $::env(ECO_RELEASED)]
}
if {$step ne "def"} {
  foreach name $released {
    if {$name ni $names} {
      lappend names $name
    }
  }
}

switch $step {
  def {
    read_db [file join $::env(RESULTS_DIR) $::env(ECO_INPUT)]
    set block [ord::get_db_block]
    dict for {name net} [eco_nets $block $names] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
    }
    write_def $::env(ECO_DEF)
    puts "ECO ROUTE HELD DEF: [llength $names] nets without wires, [expr {[clock seconds] - $start}] s"
  }

  route {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_def $::env(ECO_DEF)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set_thread_count $::env(NUM_CORES)
    set eco_nets [eco_nets $block $names]
    dict for {name net} $eco_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }

    # CORNER RULE
    # The kit's deck wants 20 nm between corners of two shapes on M1, M2 and
    # M3 (M1.S.6, M2.S.6, M3.S.6, measured straight), and the router's own
    # check (LEF58_CORNERSPACING, 0.02 um) flags two corners closer than
    # 20 nm on both axes (sign-off's routing check read 18 nm across and
    # 20 nm up as a marker). The router does not hold the rule against
    # special wiring: a first route left an M3 via enclosure 18 nm across
    # and 2 nm up from a held one. Held shapes on these layers are filed in
    # bins of 2 um, and after the route every ECO shape is measured against
    # them. For a pair of shapes whose projections are apart on both axes
    # and at most 20 nm apart on each, the square of 21 nm at the held shape's corner that faces the
    # ECO shape becomes a routing obstruction, which holds every point of
    # that quarter within 20 nm of the corner, and the route is run again
    # in a new session (obstructions made within the session that routed
    # did not move the route). ECO_OBSTRUCTIONS keeps them between sessions.
    set corner_layers {M1 M2 M3}
    set corner_space 20
    set bin_size 2000
    array set held_shapes {}
    proc eco_file_shape {layer net x0 y0 x1 y1} {
      if {$layer ni $::corner_layers} {
        return
      }
      for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
        for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
          lappend ::held_shapes($layer,$i,$j) [list $net $x0 $y0 $x1 $y1]
        }
      }
    }
    # A corner of one shape is no corner of its net's outline where another
    # shape of the net that touches it runs alongside the other shape (the
    # deck's check works on merged outlines, and a pair with a parallel run
    # is a spacing pair, not a corner pair).
    proc eco_corner_covered {layer own other same_net} {
      lassign $own x0 y0 x1 y1
      lassign $other a b c d
      foreach rect $same_net {
        lassign $rect rect_layer p0 q0 p1 q1
        if {$rect_layer ne $layer || ($p0 == $x0 && $q0 == $y0 && $p1 == $x1 && $q1 == $y1)} {
          continue
        }
        if {min($p1, $x1) < max($p0, $x0) || min($q1, $y1) < max($q0, $y0)} {
          continue
        }
        if {min($p1, $c) > max($p0, $a) || min($q1, $d) > max($q0, $b)} {
          return 1
        }
      }
      return 0
    }
    proc eco_held_near {layer net x0 y0 x1 y1} {
      set found {}
      for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
        for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
          if {[info exists ::held_shapes($layer,$i,$j)]} {
            foreach item $::held_shapes($layer,$i,$j) {
              if {[lindex $item 0] eq $net} {
                lappend found [list $layer {*}[lrange $item 1 end]]
              }
            }
          }
        }
      }
      return $found
    }
    proc eco_corner_pairs {eco_nets} {
      set pairs {}
      set iterator [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      set space $::corner_space
      dict for {name net} $eco_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
          continue
        }
        set rects {}
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
          while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
              set point [$path_shape cget -point]
              set via [$shape getTechVia]
              if {$via eq "NULL"} {
                set via [$shape getVia]
              }
              foreach via_box [$via getBoxes] {
                lappend rects [list [[$via_box getTechLayer] getName] \
                  [expr {[$point getX] + [$via_box xMin]}] [expr {[$point getY] + [$via_box yMin]}] \
                  [expr {[$point getX] + [$via_box xMax]}] [expr {[$point getY] + [$via_box yMax]}]]
              }
            } else {
              lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        }
        foreach rect $rects {
          lassign $rect layer x0 y0 x1 y1
          if {$layer ni $::corner_layers} {
            continue
          }
          set seen [dict create]
          for {set i [expr {($x0 - $space) / $::bin_size}]} {$i <= ($x1 + $space) / $::bin_size} {incr i} {
            for {set j [expr {($y0 - $space) / $::bin_size}]} {$j <= ($y1 + $space) / $::bin_size} {incr j} {
              if {![info exists ::held_shapes($layer,$i,$j)]} {
                continue
              }
              foreach item $::held_shapes($layer,$i,$j) {
                if {[dict exists $seen $item]} {
                  continue
                }
                dict set seen $item 1
                lassign $item other a b c d
                set dx [expr {max($a - $x1, $x0 - $c)}]
                set dy [expr {max($b - $y1, $y0 - $d)}]
                if {$dx > 0 && $dy > 0 && max($dx, $dy) <= $space
                    && ![eco_corner_covered $layer [list $x0 $y0 $x1 $y1] [list $a $b $c $d] $rects]
                    && ![eco_corner_covered $layer [list $a $b $c $d] [list $x0 $y0 $x1 $y1] \
                           [eco_held_near $layer $other $a $b $c $d]]} {
                  lappend pairs [list $name $layer $x0 $y0 $x1 $y1 $other $a $b $c $d]
                }
              }
            }
          }
        }
      }
      return $pairs
    }

    # Every other routed net becomes special wiring, shape for shape
    set held 0
    set boxes 0
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set swire [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set point [$path_shape cget -point]
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
              odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
              set via [$shape getVia]
              odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            }
            foreach via_box [$via getBoxes] {
              eco_file_shape [[$via_box getTechLayer] getName] [$net getName] \
                [expr {[$point getX] + [$via_box xMin]}] [expr {[$point getY] + [$via_box yMin]}] \
                [expr {[$point getX] + [$via_box xMax]}] [expr {[$point getY] + [$via_box yMax]}]
            }
          } else {
            eco_file_shape [[$shape getTechLayer] getName] [$net getName] [$shape xMin] [$shape yMin] \
              [$shape xMax] [$shape yMax]
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
              [$shape xMax] [$shape yMax] NONE
          }
          incr boxes
        }
      }
      odb::dbWire_destroy $wire
      $net setSpecial
      incr held
    }
    puts "ECO ROUTE HELD: $held nets held as special wiring ($boxes shapes), [dict size $eco_nets] nets to route,\
      [expr {[clock seconds] - $start}] s"

    # The flow's routing layers and adjustments, and its detailed route
    # (ORFS detail_route.tcl: none of its optional settings is set here)
    source $::env(ECO_GRT_PREPARE)
    global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_route_held_congestion.rpt
    # Obstructions of the earlier attempts for the corner rule
    set obstructions {}
    if {[file exists $::env(ECO_OBSTRUCTIONS)]} {
      set file [open $::env(ECO_OBSTRUCTIONS)]
      set obstructions [split [string trim [read $file]] "\n"]
      close $file
    }
    foreach item $obstructions {
      lassign $item layer x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_held_drc.rpt \
      -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    set violations [detailed_route_num_drvs]
    set pairs [eco_corner_pairs $eco_nets]
    puts "ECO ROUTE HELD: router finished with $violations markers and [llength $pairs] corner pairs closer than\
      $corner_space nm, [llength $obstructions] obstructions, [expr {[clock seconds] - $start}] s"
    if {$pairs ne ""} {
      # On M3, the quarter of the held shape's corner that faces the ECO
      # shape, for the next attempt in a session of its own. On M1 and M2
      # the pairs sit at pin access points, where the router could not keep
      # away from such obstructions (shorts with them): the held net is
      # released and routed with the ECO's nets in the next attempt.
      set file [open $::env(ECO_OBSTRUCTIONS) a]
      set release_file [open $::env(ECO_RELEASED) a]
      foreach pair $pairs {
        lassign $pair name layer x0 y0 x1 y1 other a b c d
        puts "ECO ROUTE HELD: corner of $name on $layer ($x0 $y0 $x1 $y1) and $other ($a $b $c $d)"
        if {$layer in {M1 M2}} {
          set plain $other
          if {$plain ni $released} {
            puts $release_file $plain
            lappend released $plain
            puts "ECO ROUTE HELD: $plain released"
          }
          continue
        }
        if {$x0 >= $c} {
          set ox0 $c
          set ox1 [expr {$c + $corner_space + 1}]
        } else {
          set ox0 [expr {$a - $corner_space - 1}]
          set ox1 $a
        }
        if {$y0 >= $d} {
          set oy0 $d
          set oy1 [expr {$d + $corner_space + 1}]
        } else {
          set oy0 [expr {$b - $corner_space - 1}]
          set oy1 $b
        }
        puts $file [list $layer $ox0 $oy0 $ox1 $oy1]
      }
      close $file
      close $release_file
      puts "ECO ROUTE HELD AGAIN: [llength $pairs] corner pairs"
      exit 0
    }

    # The routes as the router wrote them, read back from its DEF: each path
    # with its layer, points (with extension), vias and patches
    write_def $::env(ECO_ROUTED_DEF)
    set file [open $::env(ECO_ROUTED_DEF)]
    set text [read $file]
    close $file
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text $first]
    if {$first < 0 || $last < 0} {
      error "ECO ROUTE HELD: no NETS section in $::env(ECO_ROUTED_DEF)"
    }
    set wanted [dict create]
    dict for {name net} $eco_nets {
      dict set wanted [string map {\\ {}} $name] $name
    }
    set file [open $::env(ECO_ROUTES) w]
    set found [dict create]
    foreach statement [split [string range $text $first $last] ";"] {
      set tokens [regexp -all -inline {\S+} $statement]
      set at [lsearch -exact $tokens "-"]
      if {$at < 0} {
        continue
      }
      set key [string map {\\ {}} [lindex $tokens [expr {$at + 1}]]]
      if {![dict exists $wanted $key]} {
        continue
      }
      set name [dict get $wanted $key]
      set routed [lsearch -exact $tokens ROUTED]
      if {$routed < 0} {
        continue
      }
      set ops {}
      set i [expr {$routed + 1}]
      set x ""
      set y ""
      set count [llength $tokens]
      set new_path 1
      while {$i < $count} {
        set token [lindex $tokens $i]
        if {$new_path} {
          lappend ops [list PATH $token ROUTED]
          set new_path 0
          incr i
          continue
        }
        switch -- $token {
          NEW {
            set new_path 1
            incr i
          }
          ( {
            set close [lsearch -exact -start $i $tokens )]
            set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
            if {[lindex $values 0] ne "*"} {
              set x [lindex $values 0]
            }
            if {[lindex $values 1] ne "*"} {
              set y [lindex $values 1]
            }
            if {[llength $values] == 3} {
              lappend ops [list POINT_EXT $x $y [lindex $values 2]]
            } elseif {[llength $values] == 2} {
              lappend ops [list POINT $x $y]
            } else {
              error "ECO ROUTE HELD: point ($values) on $name"
            }
            set i [expr {$close + 1}]
          }
          RECT {
            lappend ops [list RECT {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]]
            set i [expr {$i + 7}]
          }
          + {
            break
          }
          default {
            if {$token in {TAPER TAPERRULE STYLE MASK VIRTUAL SHIELD}} {
              error "ECO ROUTE HELD: $token on $name is not handled"
            }
            if {[$tech findVia $token] ne "NULL"} {
              lappend ops [list TECH_VIA $token]
            } elseif {[$block findVia $token] ne "NULL"} {
              lappend ops [list VIA $token]
            } else {
              error "ECO ROUTE HELD: token $token on $name is not a via"
            }
            incr i
          }
        }
      }
      puts $file [list $name $ops]
      dict set found $name 1
    }
    close $file
    set unrouted {}
    dict for {name net} $eco_nets {
      if {![dict exists $found $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
      }
    }
    if {$violations > 0 || $unrouted ne ""} {
      error "ECO ROUTE HELD FAIL: $violations markers, unrouted: $unrouted"
    }
    puts "ECO ROUTE HELD ROUTED in [expr {[clock seconds] - $start}] s"
  }

  splice {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set eco_nets [eco_nets $block $names]
    set file [open $::env(ECO_ROUTES)]
    set routes [split [string trim [read $file]] "\n"]
    close $file
    # A net left with one pin (a register whose only load was swept) has
    # no route and loses its wire
    set routed_names {}
    foreach line $routes {
      lappend routed_names [lindex $line 0]
    }
    set unpinned 0
    dict for {name net} $eco_nets {
      if {$name ni $routed_names} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          error "ECO ROUTE HELD: no route for $name"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr unpinned
      }
    }
    set encoder [odb::dbWireEncoder]
    foreach line $routes {
      lassign $line name ops
      set net [dict get $eco_nets $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      foreach op $ops {
        set args [lrange $op 1 end]
        switch [lindex $op 0] {
          PATH {
            lassign $args layer type
            $encoder newPath [$tech findLayer $layer] $type
          }
          POINT {
            $encoder addPoint {*}$args
          }
          POINT_EXT {
            $encoder addPoint {*}$args
          }
          VIA {
            set via [$block findVia [lindex $args 0]]
            if {$via eq "NULL"} {
              error "ECO ROUTE HELD: no via [lindex $args 0] in the edited database"
            }
            $encoder addVia $via
          }
          TECH_VIA {
            $encoder addTechVia [$tech findVia [lindex $args 0]]
          }
          RECT {
            $encoder addRect {*}$args
          }
          default {
            error "ECO ROUTE HELD: opcode $op"
          }
        }
      }
      $encoder end
    }
    write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
    puts "ECO ROUTE HELD SPLICED: [llength $routes] nets, $unpinned with one pin and no wire,\
      [expr {[clock seconds] - $start}] s"
  }

  default {
    error "ECO ROUTE HELD: unknown step $step"
  }
}
