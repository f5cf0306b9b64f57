# Pin placement along a die edge

# Bits of a bus, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place pins evenly from start to end (um) along an edge, cycling over the
# layers, each snapped to its own track grid
proc place_edge_pins {pins edge layers start end} {
  set tracks {
    M4 {0.012 0.048 {0.096 0.024}}
    M5 {0.012 0.048 {0.024 0.096}}
    M6 {0.016 0.064 {0.128 0.032}}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set step [expr {($end - $start) / max(1, [llength $pins] - 1)}]
  set position $start
  set turn 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch size
    set snapped [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list 0 $snapped] }
      east { set location [list $width $snapped] }
      south { set location [list $snapped 0] }
      north { set location [list $snapped $height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
    incr turn
  }
}
