# Power feed points of the top for sign-off's IR-drop analysis
# Usage: openroad -no_init -exit scripts/power_sources.tcl, with SOURCES_DB set to a
# database of the top that has its power grid. Prints the [power] sources lines
# that signoff/tcb_top.toml holds.
#
# The bank sits under a flip-chip bump array of 50 um pitch, with VDD and VSS in a
# checkerboard. At 100 um pitch the first routed top dropped 20.9% on VSS and 10.9% on
# VDD (runs/12), 8.7% and 6.5% on average; at 50 um the average was 1.2% and 1.1%.
# Each bump's 16 um pad lands on the M9 straps below it, so the feed points are that net's M9 strap positions inside the pad, at the pad's centre and
# 6 um above and below it. A pad with no strap of its net below it takes the
# nearest strap, as the pad's redistribution wire would.

set pitch 50.0
set first 21.0
set pad 16.0

# A line longer than the default buffer of 4 kB came out garbled in OpenROAD.
fconfigure stdout -buffersize 1000000
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]

# M9 straps of each supply net, as centre lines
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {[llength $straps($name)] == 0} {
    error "no M9 strap on $name"
  }
}

# Bumps and their points
set points(VDD) {}
set points(VSS) {}
set row 0
for {set y $first} {$y < $height} {set y [expr {$y + $pitch}]} {
  set column 0
  for {set x $first} {$x < $width} {set x [expr {$x + $pitch}]} {
    set name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set under {}
    set nearest {}
    set nearest_distance inf
    foreach strap $straps($name) {
      lassign $strap sx ylow yhigh
      if {$y < $ylow || $y > $yhigh} {
        continue
      }
      set distance [expr {abs($sx - $x)}]
      if {$distance <= $pad / 2} {
        lappend under $sx
      }
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $sx
      }
    }
    if {[llength $under] == 0} {
      set under [list $nearest]
    }
    foreach sx $under {
      foreach dy {-6.0 0.0 6.0} {
        lappend points($name) [format {["M9", %.3f, %.3f]} $sx [expr {$y + $dy}]]
      }
    }
    incr column
  }
  incr row
}

foreach name {VDD VSS} {
  puts "sources.$name = \[[join $points($name) {, }]\]"
}
