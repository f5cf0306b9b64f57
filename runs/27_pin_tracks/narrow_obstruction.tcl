# Trial F of runs/27_pin_tracks.rst (not part of the flow): the tile master's 35 nm M4 edge obstruction cut to 24 nm (its west 11 nm taken off)
set master [[ord::get_db] findMaster tcb_tile]
set m4 [[[ord::get_db] getTech] findLayer M4]
set hit 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m4 && [$box xMin] == 79801 && [$box xMax] == 79836} {
    set y1 [$box yMin]; set y2 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $master $m4 79812 $y1 79836 $y2
    incr hit
  }
}
puts "KO: $hit edge obstructions narrowed"
if {$hit != 1} { error "expected one edge obstruction" }
