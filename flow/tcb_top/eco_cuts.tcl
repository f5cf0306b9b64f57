# V1 corner spacing on the routed top (the deck's V1.S.2)
#
# The repair stage (eco.tcl) routes the whole top and writes 5_5_eco.odb. The
# detailed router knows V1 only by the technology LEF's 18 nm spacing, so it may
# leave two cuts on neighbouring M2 tracks closer corner to corner than the deck's
# 23 nm (v1_corners.tcl); runs/26's layout had one such pair in the part of the die
# that sign-off's drc drew. Each round lists every such pair, puts a V1
# obstruction on the cut of one signal net of the pair, takes that net's wire off
# (its guides stay) and routes again; the obstructions come off before the
# database is written, so 5_route.odb holds only wires. Rounds end when no pair is
# left; a pair left after the last round is reported (5_6_cuts.txt) and left to
# sign-off's drc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
source $::env(TCB_ROOT)/flow/tcb_top/route_session.tcl
source $::env(TCB_ROOT)/flow/tcb_top/v1_corners.tcl
set block [ord::get_db_block]
set v1 [[[$block getDataBase] getTech] findLayer V1]

set rounds 3
set report [open $::env(REPORTS_DIR)/5_6_cuts.txt w]
for {set round 0} {$round <= $rounds} {incr round} {
  lassign [v1_corner_pairs $block] count pairs
  puts [format "Cuts: round %d, %d V1 cuts, %d pairs under 23 nm corner to corner" $round $count [llength $pairs]]
  puts $report [format "round %d cuts %d pairs %d" $round $count [llength $pairs]]
  foreach pair $pairs {
    lassign $pair net_a net_b x y
    puts [format "Cuts:   %s and %s at (%.3f, %.3f)" $net_a $net_b $x $y]
    puts $report [format "pair %s %s %.3f %.3f" $net_a $net_b $x $y]
  }
  if {[llength $pairs] == 0 || $round == $rounds} {
    break
  }
  set obstructions {}
  set rerouted {}
  foreach pair $pairs {
    lassign $pair net_a net_b x y box_a box_b
    # the signal net of the pair, the later one by name where both are
    set choice {}
    foreach name [list $net_b $net_a] box [list $box_b $box_a] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set choice [list $net $box]
        break
      }
    }
    if {$choice eq {}} {
      error "Cuts: pair of supply cuts at ($x, $y): not a routing matter"
    }
    lassign $choice net box
    lappend obstructions [odb::dbObstruction_create $block $v1 {*}$box]
    if {![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  puts "Cuts: [dict size $rerouted] nets to route again, [llength $obstructions] V1 obstructions"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_cuts_drc_$round.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [detailed_route_num_drvs]
  puts "Cuts: $violations violations after the detailed route of round $round"
  puts $report "round $round violations $violations"
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {![design_is_routed -verbose]} {
    error "Cuts: unrouted nets after the detailed route of round $round"
  }
}
puts $report "left [llength $pairs]"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
