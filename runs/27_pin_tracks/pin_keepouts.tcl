# M4 keep-outs between the tiles' edge pins (trial of runs/27_pin_tracks.rst; not
# part of the flow)
#
# The tile's M4 pins stand on every second M4 track along its east and west edges,
# 0.096 um long, and its abstract obstructs M4 along the edge just inside them.
# add_pin_keepouts obstructs M4 on the free tracks between neighbouring M4 pins of
# every tile, over the pins' x span and 24 nm clear of each pin, so that the router
# cannot put a via or a jog on the pins' strip beside a pin. remove_pin_keepouts
# takes them off again before the database is written.

namespace eval ::tcb_keepouts {
  variable obstructions {}
  variable m4_before 0
}

# Pins closer than this (um) count as neighbours; a wider gap gets no keep-out.
set ::tcb_keepouts::max_gap_um 1.0

proc ::tcb_keepouts::m4_pin_boxes {inst layer} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set on_layer 0
    set other 0
    foreach mpin [$mterm getMPins] {
      foreach geom [$mpin getGeometry] {
        if {[$geom getTechLayer] eq $layer} {
          incr on_layer
        } else {
          incr other
        }
      }
    }
    if {$on_layer == 0} {
      continue
    }
    if {$on_layer != 1 || $other != 0} {
      error "PIN_KEEPOUTS: [$inst getName]/[$mterm getName] has $on_layer M4 shapes and $other others"
    }
    set bbox [$iterm getBBox]
    lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] [$mterm getName]]
  }
  return $boxes
}

proc ::tcb_keepouts::m4_obstructions {block layer} {
  set count 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      incr count
    }
  }
  return $count
}

proc add_pin_keepouts {{master_name tcb_tile}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer M4]
  set dbu [$block getDbUnitsPerMicron]
  set space [$layer getSpacing]
  set width [$layer getWidth]
  set max_gap [expr {round($::tcb_keepouts::max_gap_um * $dbu)}]
  if {[llength $::tcb_keepouts::obstructions] > 0} {
    error "PIN_KEEPOUTS: keep-outs are already in place"
  }
  set ::tcb_keepouts::m4_before [::tcb_keepouts::m4_obstructions $block $layer]
  set tiles 0
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr tiles
    # Pins of one edge share their x span.
    array unset edge
    foreach box [::tcb_keepouts::m4_pin_boxes $inst $layer] {
      lassign $box x1 y1 x2 y2 name
      lappend edge($x1,$x2) [list $y1 $y2 $name]
      incr pins
    }
    foreach span [array names edge] {
      lassign [split $span ,] x1 x2
      set sorted [lsort -integer -index 0 $edge($span)]
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set below [lindex $sorted [expr {$i - 1}]]
        set above [lindex $sorted $i]
        set gap [expr {[lindex $above 0] - [lindex $below 1]}]
        if {$gap < 0} {
          error "PIN_KEEPOUTS: [$inst getName] pins [lindex $below 2] and [lindex $above 2] overlap"
        }
        if {$gap > $max_gap} {
          continue
        }
        set y1 [expr {[lindex $below 1] + $space}]
        set y2 [expr {[lindex $above 0] - $space}]
        if {$y2 - $y1 < $width} {
          continue
        }
        lappend ::tcb_keepouts::obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  set count [llength $::tcb_keepouts::obstructions]
  if {$tiles == 0 || $count == 0} {
    error "PIN_KEEPOUTS: no keep-out made ($tiles instances of $master_name, $pins M4 pins)"
  }
  puts "PIN_KEEPOUTS: $count M4 keep-outs between $pins M4 pins of $tiles $master_name instances"
  return $count
}

proc remove_pin_keepouts {} {
  set block [ord::get_db_block]
  set count [llength $::tcb_keepouts::obstructions]
  if {$count == 0} {
    error "PIN_KEEPOUTS: no keep-out to remove"
  }
  foreach obstruction $::tcb_keepouts::obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::tcb_keepouts::obstructions {}
  set layer [[[ord::get_db] getTech] findLayer M4]
  set left [::tcb_keepouts::m4_obstructions $block $layer]
  if {$left != $::tcb_keepouts::m4_before} {
    error "PIN_KEEPOUTS: $left M4 obstructions in the block after removal, $::tcb_keepouts::m4_before before the keep-outs"
  }
  puts "PIN_KEEPOUTS: $count keep-outs removed"
}
