# Record selects placed beside the middle tile row, fixed before global placement
# Each record bit's select takes that bit from all three rows, and the middle row's pin
# is the median of the three. Left to the placer, the selects spread over the east
# column and 658 record nets went round the east tile column (runs/16). A hook for
# PRE_GLOBAL_PLACE_SKIP_IO_TCL; the lane lies in the 12 um channel east of the array.
# Not in the flow: in a full run (runs/17) the fixed selects pulled the accumulator's
# record registers and carry logic out of the east column, and setup after the tree
# fell to -502.8 ps against -263.1 ps without them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcb_tile"} {
    dict set tiles [$inst getName] $inst
  }
}
set middle [dict get $tiles u_tile_7]
set array_right [[$middle getBBox] xMax]
foreach name [dict keys $tiles] {
  set array_right [expr {max($array_right, [[[dict get $tiles $name] getBBox] xMax])}]
}
set lane_left [expr {$array_right + int(2.0 * $dbu)}]
set lane_right [expr {$array_right + int(6.0 * $dbu)}]

# Selects and the middle row's pin that each takes
set selects {}
foreach inst [$block getInsts] {
  if {![string match {u_accumulator.record_q*} [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set select [$driver getInst]
  set pin_y {}
  foreach iterm [$select getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $middle} {
        set box [$other getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {$pin_y ne {}} {
    lappend selects [list $pin_y $select]
  }
}
if {[llength $selects] < 600} {
  error "record selects: [llength $selects] found with a pin on the middle row"
}

# Rows of the lane and what is fixed in them already
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $lane_left && [$box xMax] >= $lane_right} {
    lappend rows [list [$box yMin] [$box yMax] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $lane_left || [$box xMin] >= $lane_right} {
    continue
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc lane_spot {row_y row_x width} {
  upvar taken taken lane_left lane_left lane_right lane_right site site
  set x $lane_left
  set busy [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
  foreach span $busy {
    lassign $span from to
    if {$x + $width <= $from} {
      break
    }
    set x [expr {max($x, $to)}]
  }
  set x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
  if {$x + $width > $lane_right} {
    return {}
  }
  return $x
}

set site [[[lindex [lindex $rows 0] 2] getSite] getWidth]
set placed 0
foreach entry [lsort -integer -index 0 $selects] {
  lassign $entry pin_y select
  set width [[$select getMaster] getWidth]
  set nearest 0
  foreach row $rows {
    if {abs([lindex $row 0] - $pin_y) < abs([lindex [lindex $rows $nearest] 0] - $pin_y)} {
      set nearest [lsearch -exact $rows $row]
    }
  }
  set done 0
  for {set step 0} {$step < 200 && !$done} {incr step} {
    foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      if {$index < 0 || $index >= [llength $rows]} {
        continue
      }
      lassign [lindex $rows $index] row_y row_top row
      set x [lane_spot $row_y [[$row getBBox] xMin] $width]
      if {$x eq {}} {
        continue
      }
      $select setOrient [$row getOrient]
      $select setLocation $x $row_y
      $select setPlacementStatus FIRM
      dict lappend taken $row_y [list $x [expr {$x + $width}]]
      incr placed
      set done 1
      break
    }
  }
  if {!$done} {
    error "record selects: no room for [$select getName]"
  }
}
puts [format "Record selects: %d placed and fixed in x %.2f to %.2f" $placed \
  [expr {double($lane_left) / $dbu}] [expr {double($lane_right) / $dbu}]]
