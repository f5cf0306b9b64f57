# Trial of runs/27_pin_tracks.rst (not part of the flow): the top's placed database
# with only its tile-to-tile nets, every other signal net taken off and the cells
# left as obstacles, routed globally and in detail.
#   KO_DB        database to read (3_place.odb of the top)
#   KO_OUT       folder for drc.rpt and routed.odb
#   KO_KEEPOUTS  1: M4 keep-outs between the tiles' edge pins (pin_keepouts.tcl)
#   KO_STRIP     1: the supply via stacks (VIA23, VIA34, VIA45) within 12 um of a
#                tile's east or west edge, inside the tile rows, taken off first
#   KO_M5        1: M5 keep-outs over the edge tracks of every tile (trial E)
#   KO_PRE       a script sourced ahead of routing (trial F: narrow_obstruction.tcl)
#   KO_THREADS   thread count
#   KO_ITER      detailed route passes (15 if unset, as in the flow)
# openroad -no_init -exit tile_nets_route.tcl
read_db $::env(KO_DB)
set block [ord::get_db_block]
set keep_nets 0
set gone_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set ok 1
  set n 0
  foreach it [$net getITerms] {
    if {[[[$it getInst] getMaster] getName] ne "tcb_tile"} { set ok 0; break }
    incr n
  }
  if {[llength [$net getBTerms]] > 0} { set ok 0 }
  if {$ok && $n >= 2} { incr keep_nets } else { odb::dbNet_destroy $net; incr gone_nets }
}
set tile_list [open $::env(KO_OUT)/tiles.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcb_tile"} {
    set bb [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    puts $tile_list "TILE [$inst getName] [expr {[$bb xMin] / double($dbu)}] [expr {[$bb yMin] / double($dbu)}] [expr {[$bb xMax] / double($dbu)}] [expr {[$bb yMax] / double($dbu)}]"
  }
}
close $tile_list
puts "KO: kept $keep_nets nets, removed $gone_nets nets; cells stay as obstacles"
if {[info exists ::env(KO_STRIP)] && $::env(KO_STRIP)} {
  # diagnostic: take off the M2-to-M5 via stacks (their M2 to M4 parts) that stand
  # between tile edges facing each other or facing a channel, inside the tile rows
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcb_tile"} { lappend tiles [$inst getBBox] }
  }
  set stripped 0
  foreach name {VDD VSS} {
    foreach sw [[$block findNet $name] getSWires] {
      foreach box [$sw getWires] {
        if {![$box isVia]} continue
        set v [$box getTechVia]; if {$v eq "NULL"} {set v [$box getBlockVia]}
        if {![regexp {^VIA(23|34|45)} [$v getName]]} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach t $tiles {
          if {$y >= [$t yMin] && $y <= [$t yMax] && (abs($x - [$t xMax]) < 12000 || abs($x - [$t xMin]) < 12000) && ($x > [$t xMax] || $x < [$t xMin])} {
            odb::dbSBox_destroy $box; incr stripped; break
          }
        }
      }
    }
  }
  puts "KO: $stripped channel via-stack vias taken off"
}
if {[info exists ::env(KO_PRE)]} {
  source $::env(KO_PRE)
}
set_thread_count $::env(KO_THREADS)
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose
if {$::env(KO_KEEPOUTS)} {
  source [file join [file dirname [info script]] pin_keepouts.tcl]
  add_pin_keepouts
}
if {[info exists ::env(KO_M5)] && $::env(KO_M5)} {
  # M5 keep-outs over the one M5 track on each tile edge whose VIA45 would put its
  # M4 enclosure within 72 nm of the abstract's wide M4 obstruction along the edge:
  # 0.036 um inside the east edge and 0.012 um inside the west edge, whole height
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set made 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcb_tile"} { continue }
    set bb [$inst getBBox]
    foreach centre [list [expr {[$bb xMax] - 36}] [expr {[$bb xMin] + 12}]] {
      lappend ::m5_keepouts [odb::dbObstruction_create $block $m5 [expr {$centre - 12}] [$bb yMin] [expr {$centre + 12}] [$bb yMax]]
      incr made
    }
  }
  puts "KO: $made M5 keep-outs"
}
set passes 15
if {[info exists ::env(KO_ITER)]} { set passes $::env(KO_ITER) }
detailed_route -output_drc $::env(KO_OUT)/drc.rpt -droute_end_iter $passes -verbose 1
puts "KO: [detailed_route_num_drvs] violations"
if {$::env(KO_KEEPOUTS)} {
  remove_pin_keepouts
}
if {[info exists ::m5_keepouts]} {
  foreach obstruction $::m5_keepouts { odb::dbObstruction_destroy $obstruction }
}
write_db $::env(KO_OUT)/routed.odb
