# Trial of runs/28_edge_windows.rst (not part of the flow; the flow's form is
# flow/tcb_top/pdn_edge_windows.tcl): sourced through KO_PRE by
# runs/27_pin_tracks/tile_nets_route.tcl, it cuts the top's M6 supply straps, and
# removes their V5 and V6 via arrays, in a window from WIN_IN um inside to WIN_OUT um
# outside each tile's east and west edge, over the tile's height.
set block [ord::get_db_block]
set inside [expr {int($::env(WIN_IN) * 1000)}]
set outside [expr {int($::env(WIN_OUT) * 1000)}]
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tcb_tile"} continue
  set bb [$inst getBBox]
  lappend windows [list [expr {[$bb xMax] - $inside}] [$bb yMin] [expr {[$bb xMax] + $outside}] [$bb yMax]]
  lappend windows [list [expr {[$bb xMin] - $outside}] [$bb yMin] [expr {[$bb xMin] + $inside}] [$bb yMax]]
}
set cut 0; set vias 0
foreach name {VDD VSS} {
  foreach sw [[$block findNet $name] getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        set v [$box getTechVia]; if {$v eq "NULL"} {set v [$box getBlockVia]}
        if {![regexp {^(via5_6|via6_7|VIA56|VIA67)} [$v getName]]} continue
        foreach w $windows {
          lassign $w wx0 wy0 wx1 wy1
          if {[$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1} {
            odb::dbSBox_destroy $box; incr vias; break
          }
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
      set pieces [list [list $x0 $x1]]
      foreach w $windows {
        lassign $w wx0 wy0 wx1 wy1
        if {$y1 <= $wy0 || $y0 >= $wy1} continue
        set next {}
        foreach p $pieces {
          lassign $p a b
          if {$b <= $wx0 || $a >= $wx1} { lappend next $p; continue }
          if {$a < $wx0} { lappend next [list $a $wx0] }
          if {$b > $wx1} { lappend next [list $wx1 $b] }
        }
        set pieces $next
      }
      if {$pieces ne [list [list $x0 $x1]]} {
        set layer [$box getTechLayer]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        foreach p $pieces {
          lassign $p a b
          odb::dbSBox_create $sw $layer $a $y0 $b $y1 $type
        }
        incr cut
      }
    }
  }
}
puts "M6WIN: $cut M6 stripe boxes cut, $vias V5/V6 via boxes removed, [llength $windows] windows"
