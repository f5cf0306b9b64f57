# Clock gates split into local copies
# Synthesis gives one gate to each enable, and some gates here clock a thousand
# registers across the east column. The builder then sets a deep subtree under
# those gates and a shallow one under the small ones, and the registers spread by
# 250 to 350 ps. Each large gate is copied until every copy clocks at most
# gate_cluster_size sinks, cut by location, and each copy stands at its sinks'
# centre, so that every gate heads a small local tree.
set gate_cluster_size 40
set gate_cluster_span 60.0

proc sink_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a list of {x y iterm} in two across its longer side until each part is small
# and no wider or taller than span (um). A gate under the size limit whose registers
# lay 300 um apart got long-wire buffers from the builder and was the late end of the
# block, so gates are cut at 60 um too.
proc cut_sinks {sinks size {span 1e6}} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $sinks] <= $size && $width <= $limit && $height <= $limit} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [cut_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
         [cut_sinks [lrange $sorted $half end] $size $span]
}

set block [ord::get_db_block]
set gates_split 0
set copies_made 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [list {*}[sink_centre $iterm] $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set clusters [cut_sinks $sinks $gate_cluster_size $gate_cluster_span]
  if {[llength $clusters] == 1} {
    continue
  }
  incr gates_split
  set number 0
  foreach cluster [lrange $clusters 1 end] {
    incr number
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$number"]
    foreach name {CLK ENA SE} {
      [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$number"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set xs {}
    set ys {}
    foreach sink $cluster {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      lappend xs $x
      lappend ys $y
    }
    $copy setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
      [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    $copy setPlacementStatus PLACED
    incr copies_made
  }
  # The original keeps the first cluster and moves to its centre
  set first [lindex $clusters 0]
  set xs [lmap sink $first {lindex $sink 0}]
  set ys [lmap sink $first {lindex $sink 1}]
  $gate setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
    [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
}
puts "Clock gates split: $gates_split, copies: $copies_made"

# The enables now reach many copies, so their nets are buffered before the tree.
estimate_parasitics -placement
repair_design
detailed_placement
