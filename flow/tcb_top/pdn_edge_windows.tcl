# Top power grid: M6 windows along the tiles' chain edges (after pdngen)
#
# The tiles' chain pins stand on M4 along their east and west edges. Where the
# tile's own wire reaches a pin through a via that overlaps the pin's inner end,
# the top's router can only leave the pin by a via on the M5 track over the pin
# strip and an M6 jog out of the tile: an M4 jog there lies within 72 nm of the
# abstract's wide M4 obstruction along the edge. The top's M6 straps (0.288 um,
# a VSS and VDD pair every 5.4 um) run across the tile edges and close that M6
# jog under them, and a pin under a strap pair with neighbours of the same kind
# above and below it has no legal way out (runs/28_edge_windows.rst).
# So every M6 strap of the top is cut in a window from WINDOW_IN um inside to
# WINDOW_OUT um outside each tile's east and west edge, over the tile's height,
# and the M5-M6 and M6-M7 vias in the window go with it. A strap piece that is left
# with no via to M5 or M7 is taken off too, so no supply metal floats.
namespace eval tcb_pdn_windows {
  variable window_in 0.3
  variable window_out 0.8
}

proc tcb_pdn_windows::via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  set layers {}
  foreach layer_box [$via getBoxes] {
    set layer [$layer_box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

proc tcb_pdn_windows::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

proc tcb_pdn_windows::cut {} {
  variable window_in
  variable window_out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inside [expr {round($window_in * $dbu)}]
  set outside [expr {round($window_out * $dbu)}]
  set windows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcb_tile"} {
      continue
    }
    set bbox [$inst getBBox]
    lappend windows [list [expr {[$bbox xMax] - $inside}] [$bbox yMin] \
      [expr {[$bbox xMax] + $outside}] [$bbox yMax]]
    lappend windows [list [expr {[$bbox xMin] - $outside}] [$bbox yMin] \
      [expr {[$bbox xMin] + $inside}] [$bbox yMax]]
  }
  if {[llength $windows] != 24} {
    error "PDN windows: [llength $windows] windows for the tiles, 24 expected"
  }
  set straps_cut 0
  set vias_removed 0
  set pieces_removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      # Vias between M5 and M6 or M6 and M7 inside a window
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set layers [via_layers $box]
        if {"M6" ni $layers} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach window $windows {
          if {[overlaps $rect $window]} {
            odb::dbSBox_destroy $box
            incr vias_removed
            break
          }
        }
      }
      # M6 straps cut at each window they cross
      set new_pieces {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set pieces [list [list $x0 $x1]]
        foreach window $windows {
          lassign $window wx0 wy0 wx1 wy1
          if {$y1 <= $wy0 || $y0 >= $wy1} {
            continue
          }
          set next {}
          foreach piece $pieces {
            lassign $piece a b
            if {$b <= $wx0 || $a >= $wx1} {
              lappend next $piece
              continue
            }
            if {$a < $wx0} {
              lappend next [list $a $wx0]
            }
            if {$b > $wx1} {
              lappend next [list $wx1 $b]
            }
          }
          set pieces $next
        }
        if {$pieces eq [list [list $x0 $x1]]} {
          continue
        }
        if {$y1 - $y0 > $x1 - $x0} {
          error "PDN windows: an M6 strap of $net_name at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) is not horizontal"
        }
        set layer [$box getTechLayer]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr straps_cut
        foreach piece $pieces {
          lassign $piece a b
          lappend new_pieces [odb::dbSBox_create $swire $layer $a $y0 $b $y1 $type]
        }
      }
      # A new piece with no via left on it would float.
      set via_rects {}
      foreach box [$swire getWires] {
        if {[$box isVia] && "M6" in [via_layers $box]} {
          lappend via_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach piece $new_pieces {
        set rect [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
        set held 0
        foreach via_rect $via_rects {
          if {[overlaps $rect $via_rect]} {
            set held 1
            break
          }
        }
        if {!$held} {
          odb::dbSBox_destroy $piece
          incr pieces_removed
        }
      }
    }
  }
  puts "PDN windows: [llength $windows] windows, $straps_cut M6 straps cut, $vias_removed M5-M6 and M6-M7 via arrays removed, $pieces_removed strap pieces without a via removed"
  if {$straps_cut == 0} {
    error "PDN windows: no M6 strap crosses a tile edge"
  }
}

tcb_pdn_windows::cut
