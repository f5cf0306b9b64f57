# Report: where the top's M6 tracks cross each tile's M5 pins, and the gap from
# each tile's pin edge to the nearest M6 supply strap of the top outside the tile.
# Usage: DB=<top database with its power grid> openroad -no_init -exit scripts/tile_pin_tracks.tcl
# The pins reach 0.096 um in from the edge, and a via to M6 covers 0.027 um of M5
# each side of its track, so a track more than 0.069 um in breaks M5's end-of-line
# rule, and a strap within about 0.07 um of the edge breaks M6 spacing for the track
# beside it. The M6 tracks are those of the top (0.064 um pitch, offset 0.016 um).
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != 1000} {
  error "tracks are written in nm: database units of $dbu a micron"
}
set straps {}
foreach name {VDD VSS} {
  foreach sw [[$block findNet $name] getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $name]
    }
  }
}
puts "M6 special shapes: [llength $straps]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tcb_tile"} continue
  set bb [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "MX"} { set edge [$bb yMax]; set dir -1 } else { set edge [$bb yMin]; set dir 1 }
  # nearest M6 track inside the pin (tracks at 16 + 64k nm)
  set ds {}
  for {set t [expr {(($edge - 16) / 64 - 2) * 64 + 16}]} {$t < $edge + 200} {incr t 64} {
    set d [expr {($t - $edge) * $dir}]
    if {$d >= 0 && $d <= 96} { lappend ds $d }
  }
  # nearest strap outside the tile, within the tile's x span
  set best 1e9
  foreach s $straps {
    lassign $s y0 y1 x0 x1 n
    if {$x1 < [$bb xMin] || $x0 > [$bb xMax]} continue
    if {$dir == 1} { set gap [expr {$edge - $y1}] } else { set gap [expr {$y0 - $edge}] }
    if {$gap >= 0 && $gap < $best} { set best $gap }
  }
  puts [format "%-10s %s edge %.3f  M6 tracks in pin at %s nm  nearest outside M6 strap gap %.3f um" [$inst getName] $orient [expr {double($edge)/$dbu}] $ds [expr {$best/double($dbu)}]]
}
