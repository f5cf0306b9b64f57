# Scan chains of the top's own flops, reordered by clock leaf
#
# Chains are stitched by location at placement, before the clock tree exists, so
# neighbouring flops of a chain hang on different clock leaves about every second
# link. In a trial each such link needed a hold buffer in shift (4,430 of 9,165
# after the tree). Here each chain keeps its flops, its first net and its last flop
# (which is no synchronizer's first stage), and visits its flops leaf by leaf.
global reorder_block
set reorder_block [ord::get_db_block]

proc reorder_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The scan flop whose SI is on a net, following buffers
proc reorder_next_flop {net} {
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net]
      }
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Nearest first, from a point, over items of {x y payload}
proc reorder_nearest {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item x y
  }
  return $order
}

proc reorder_output_net {inst} {
  global reorder_block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $reorder_block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

foreach {clock chains} $::env(SCAN_CHAINS) {
  foreach chain $chains {
    set first_net [[$reorder_block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set net $first_net
    set head_net {}
    while {[set link [reorder_next_flop $net]] ne {}} {
      lassign $link flop link_net
      if {$head_net eq {}} {
        set head_net $link_net
      }
      lappend flops $flop
      set net [reorder_output_net $flop]
    }
    if {[llength $flops] < 2} {
      error "scan chain $chain: [llength $flops] flops found"
    }
    set tail_net $net
    set last [lindex $flops end]

    # Leaves with their flops
    set leaves {}
    foreach flop [lrange $flops 0 end-1] {
      set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
      dict lappend leaves $leaf $flop
    }
    set groups {}
    dict for {leaf members} $leaves {
      set xs {}
      set ys {}
      foreach flop $members {
        lassign [reorder_centre $flop] x y
        lappend xs $x
        lappend ys $y
      }
      lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
    }

    # Leaf by leaf from the first flop's place, nearest first at both levels
    lassign [reorder_centre [lindex $flops 0]] x y
    set order {}
    foreach group [reorder_nearest $groups $x $y] {
      set members [lmap flop [lindex $group 2] {list {*}[reorder_centre $flop] $flop}]
      foreach item [reorder_nearest $members $x $y] {
        lassign $item x y flop
        lappend order $flop
      }
    }
    lappend order $last

    # Relink
    set changes 0
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set source $head_net
    foreach flop $order {
      [$flop findITerm SI] connect $source
      set source [reorder_output_net $flop]
    }
    if {$source ne $tail_net} {
      error "scan chain $chain does not end on its last flop"
    }
    set hops 0
    set previous {}
    foreach flop $order {
      set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
      if {$previous ne {} && $leaf ne $previous} {
        incr hops
      }
      set previous $leaf
    }
    puts "Scan chain $chain: [llength $order] flops on [dict size $leaves] clock leaves, $hops links between leaves"
  }
}
