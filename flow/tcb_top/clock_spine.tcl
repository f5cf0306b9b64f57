# Top clock distribution ahead of the builder
#
# The clock enters at the south-west corner. A spine of large buffers takes it
# north to the channel between tile rows 0 and 1 and east along it across the
# array. From its middle, the hub, a placed and symmetric tree feeds the twelve
# tile clock pins, a matched pair of branches the stream port registers, and ribs
# and feeders the roots of the register regions. The builder grows only the
# region trees, which are listed for it. Its own single tree over
# the die had put the registers at 510 to 870 ps and the tile pins at 520 to
# 660 ps, with four tree levels that stayed in one place.
global spine_block spine_dbu spine_count spine_step
set spine_block [ord::get_db_block]
set spine_dbu [$spine_block getDbUnitsPerMicron]
set spine_count 0
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
# A feeder ends at one region root. In runs/20 its 181 BUFx24 took 4.5 mW on every
# cycle; a BUFx8 drives one step of the wide rule and a root (see below), and its
# smaller input load on the spine brought the tile pins 12 ps earlier (runs/21).
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set spine_step 150.0
set cluster_size 24
set cluster_span 30.0
set region_size 16
set region_span 40.0

proc spine_um {value} {
  global spine_dbu
  expr {int(round($value * $spine_dbu))}
}

proc spine_net {name} {
  global spine_block
  set net [odb::dbNet_create $spine_block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at x y (um) on input_net, driving a new net; returns that net
proc spine_buffer {stem master x y input_net} {
  global spine_block spine_count
  incr spine_count
  set inst [odb::dbInst_create $spine_block $master "${stem}_$spine_count"]
  set output [spine_net "${stem}_net_$spine_count"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [spine_um $x] [spine_um $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers at the start of a path of points, every spine_step along it, and at
# its end unless the last one is near; returns {x y net} of each buffer
proc spine_path {stem master points input_net} {
  global spine_step
  lassign [lindex $points 0] x0 y0
  set net [spine_buffer $stem $master $x0 $y0 $input_net]
  set placed [list [list $x0 $y0 $net]]
  set carried 0.0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set walked 0.0
    while {$carried + $length - $walked >= $spine_step} {
      set walked [expr {$walked + $spine_step - $carried}]
      set carried 0.0
      set fraction [expr {$walked / $length}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      set net [spine_buffer $stem $master $x $y $net]
      lappend placed [list $x $y $net]
    }
    set carried [expr {$carried + $length - $walked}]
    lassign $point x0 y0
  }
  if {$carried > 0.3 * $spine_step} {
    set net [spine_buffer $stem $master $x0 $y0 $net]
    lappend placed [list $x0 $y0 $net]
  }
  return $placed
}

proc pin_centre {iterm} {
  global spine_dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spine_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $spine_dbu}]
}

# Sinks of the clock port's net
set clock_net [[$spine_block findBTerm clk] getNet]
lassign [pin_centre [lindex [$clock_net getBTerms] 0]] port_x port_y
set tile_pins {}
set flop_pins {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "tcb_tile"} {
    lappend tile_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend flop_pins $iterm
  }
}
puts "Clock port sinks: [llength $tile_pins] tiles, [llength $gate_pins] gates, [llength $flop_pins] registers"

# Ungated registers in clusters of at most cluster_size, each behind a buffer at
# its centre, so that every register hangs on a small net with one head. The stream
# port registers are clustered apart from the rest, so that their heads carry no
# other register and the balance can move them alone: in runs/25 the latest port
# leaf, clk_cluster_1, also clocked two other registers, and no delay above it could
# come out.
set heads $gate_pins
set cluster_number 0
set port_flops {}
set other_flops {}
foreach iterm $flop_pins {
  if {[dict exists $::port_registers [[$iterm getInst] getName]]} {
    lappend port_flops $iterm
  } else {
    lappend other_flops $iterm
  }
}
set clusters {}
foreach group [list $port_flops $other_flops] {
  if {[llength $group] > 0} {
    set clusters [concat $clusters [cut_sinks [lmap iterm $group {list {*}[sink_centre $iterm] $iterm}] \
      $cluster_size $cluster_span]]
  }
}
foreach cluster $clusters {
  incr cluster_number
  set xs [lmap sink $cluster {lindex $sink 0}]
  set ys [lmap sink $cluster {lindex $sink 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $spine_dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $spine_dbu}]
  set head [odb::dbInst_create $spine_block $leaf_master "clk_cluster_$cluster_number"]
  set net [spine_net "clk_cluster_net_$cluster_number"]
  [$head findITerm Y] connect $net
  foreach sink $cluster {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$head findITerm A] connect $clock_net
  $head setLocation [spine_um $x] [spine_um $y]
  $head setPlacementStatus PLACED
  lappend heads [$head findITerm A]
}
puts "Ungated registers: $cluster_number cluster buffers, [llength $port_flops] port registers among them"

# Tile columns and the hub
# Rows 0 and 1 put their clock pins on the two sides of the channel between them,
# and row 2 on the channel above row 1. The hub stands where that lower channel
# crosses the channel between the middle columns.
set columns {}
foreach iterm $tile_pins {
  lassign [pin_centre $iterm] x y
  dict lappend columns [expr {round($x)}] [list $x $y $iterm]
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
  error "expected four tile columns, found [llength $column_keys]"
}
set lower_ys {}
dict for {key pins} $columns {
  set ys [lsort -real [lmap pin $pins {lindex $pin 1}]]
  lappend lower_ys [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
}
set hub_y [expr {[tcl::mathop::+ {*}$lower_ys] / 4.0}]

# Spine: up the channel east of the sample buffer, then east along the lower
# pins' channel to the east end of the tile array
set east_x [expr {[lindex $column_keys 3] + 40.0}]
set entry_x [expr {$port_x + 12.0}]
set spine [spine_path clk_spine $trunk_master \
  [list [list $entry_x [expr {$port_y + 3.0}]] [list $entry_x $hub_y] [list $east_x $hub_y]] $clock_net]
set spine [lrange $spine 1 end]

proc nearest_tap {spine x} {
  set best {}
  foreach tap $spine {
    if {$best eq {} || abs([lindex $tap 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $tap
    }
  }
  return $best
}

# Tile tree: a root on the spine at the hub, two half-array nodes and four column
# nodes, placed symmetrically so that the columns are matched by wire at every
# corner. The chains between neighbouring tiles need the columns together, and
# columns matched by delay buffers came apart by up to 30 ps at FF, where the
# buffers shrink more than the wire (design review C4). Each column node drives a
# buffer for its two lower pins beside it and one at the upper pin over row 1; the
# column node had driven all three pins, and the upper pin came 54 ps after the
# lower ones (runs/15).
set hub_x [expr {([lindex $column_keys 1] + [lindex $column_keys 2]) / 2.0}]
# The tile root hangs on a trunk of its own from the clock port, beside the spine:
# on runs/25's routes the spine buffer ahead of the root drove 21 loads (the delay
# chains of the ribs, feeders and port branches) and took 89 ps, the next one 58 ps,
# and the tile root's input came at 269 ps at SS, where a step of the spine with one
# load takes 57 ps. The root stands at the trunk's end at the hub.
set tile_trunk [spine_path clk_tile_trunk $trunk_master \
  [list [list [expr {$entry_x + 4.0}] [expr {$port_y + 3.0}]] [list [expr {$entry_x + 4.0}] $hub_y] [list $hub_x $hub_y]] \
  $clock_net]
lassign [lindex $tile_trunk end] trunk_x trunk_y trunk_net
if {abs($trunk_x - $hub_x) + abs($trunk_y - $hub_y) < 1.0} {
  set root_inst [[$trunk_net getFirstOutput] getInst]
  $root_inst rename "clk_tile_root_[incr spine_count]"
  set tile_root $trunk_net
} else {
  set tile_root [spine_buffer clk_tile_root $trunk_master $hub_x $hub_y $trunk_net]
}
puts "Tile trunk: [llength $tile_trunk] buffers up to the hub"
foreach half {0 1} {
  set left [lindex $column_keys [expr {2 * $half}]]
  set right [lindex $column_keys [expr {2 * $half + 1}]]
  set half_net [spine_buffer clk_tiles_half $trunk_master [expr {($left + $right) / 2.0}] $hub_y $tile_root]
  foreach key [list $left $right] {
    set pins [lsort -real -index 1 [dict get $columns $key]]
    set column_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins])}]
    set column_net [spine_buffer clk_tiles_column $trunk_master $column_x $hub_y $half_net]
    set lower_net [spine_buffer clk_tiles_lower $trunk_master $column_x $hub_y $column_net]
    lassign [lindex $pins end] upper_x upper_y
    set upper_net [spine_buffer clk_tiles_upper $trunk_master $column_x $upper_y $column_net]
    foreach pin $pins {
      set iterm [lindex $pin 2]
      $iterm disconnect
      if {$pin eq [lindex $pins end]} {
        $iterm connect $upper_net
      } else {
        $iterm connect $lower_net
      }
    }
  }
}

# Port branches
# The heads of the stream port registers at both edges hang on one matched pair
# of branches from a node on the spine near the middle of the die, with a buffer
# every spine step on each, so that both edges see the same mix of wire and cells
# at every corner (design review R9). West leaves padded by delay buffers against
# east leaves delayed by wire would spread by 61 to 128 ps at FF (design review C2).
# A head counts as a port head when a port register lies below it, through clock
# gates too: in runs/25 u_ingest.u_beat_gate clocked the gates of 64 port registers,
# which then hung on a region tree with delay chains above them and came 55 ps
# before the branch-fed port registers at FF, and level with them at SS. Returns the
# number of gates between the net and the nearest port register, or -1.
proc port_register_depth {net depth} {
  set found -1
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[dict exists $::port_registers [$inst getName]]} {
      return $depth
    }
    set master [[$inst getMaster] getName]
    if {$depth < 4 && ([string match ICG* $master] || [string match BUF* $master])} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set below [port_register_depth [$output getNet] [expr {$depth + 1}]]
        if {$below >= 0 && ($found < 0 || $below < $found)} {
          set found $below
        }
      }
    }
  }
  return $found
}
set port_heads {}
set port_depth {}
foreach iterm $heads {
  set output [[$iterm getInst] getFirstOutput]
  set depth [port_register_depth [$output getNet] 0]
  if {$depth >= 0} {
    lappend port_heads $iterm
    dict set port_depth $iterm $depth
  }
}
set west_heads {}
set east_heads {}
foreach iterm $port_heads {
  lassign [sink_centre $iterm] x y
  if {$x < $hub_x * $spine_dbu} {
    lappend west_heads [list $x $y $iterm]
  } else {
    lappend east_heads [list $x $y $iterm]
  }
}
if {[llength $west_heads] == 0 || [llength $east_heads] == 0} {
  error "port heads: [llength $west_heads] west, [llength $east_heads] east"
}
proc heads_centre {sinks} {
  global spine_dbu
  list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]) / $spine_dbu}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]) / $spine_dbu}]
}
lassign [heads_centre $west_heads] west_x west_y
lassign [heads_centre $east_heads] east_port_x east_port_y
set port_node_x [expr {($west_x + $east_port_x) / 2.0}]
lassign [nearest_tap $spine $port_node_x] node_x node_y node_net
set port_node [spine_buffer clk_ports_node $trunk_master $node_x $node_y $node_net]
# A head with a gate between it and its port registers (the beat gate ahead of the
# sample capture gates) takes the branch two buffers before its end: on the branch's
# end its gates' registers came 89 ps after a cluster's there (tree-stage trial on
# runs/25's placement, against 17 ps through a cluster buffer), and one buffer before
# the end still 40 ps after the other port registers (second trial), later than any
# delay could be taken out. Earlier heads are padded by the port round.
foreach side {west east} sinks [list $west_heads $east_heads] x [list $west_x $east_port_x] y [list $west_y $east_port_y] {
  set branch [spine_path clk_ports_$side $trunk_master \
    [list [list $node_x $node_y] [list $x $node_y] [list $x $y]] $port_node]
  set branch_net [lindex $branch end 2]
  set early_net [lindex $branch [expr {max(0, [llength $branch] - 3)}] 2]
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    if {[dict get $port_depth $iterm] > 0} {
      $iterm connect $early_net
      puts "Port head [[$iterm getInst] getName] on [$early_net getName], two buffers before the branch's end"
    } else {
      $iterm connect $branch_net
    }
  }
}
set port_set {}
foreach iterm $port_heads {
  dict set port_set $iterm 1
}
set heads [lmap iterm $heads {expr {[dict exists $port_set $iterm] ? [continue] : $iterm}}]
puts "Port heads: [llength $west_heads] west, [llength $east_heads] east"

# Register regions
# The heads are cut into regions of at most 16 within 40 um, each with its root at
# the centre of its heads. Regions of 48 heads over up to 190 um had roots far from
# most of their gates, and the builder put two levels under them: the east column's
# gates came 255 ps after the spine's end (runs/15). The two macro columns are fed
# by ribs, a line of buffers north and one south along the channel between the
# column and the tile array, and each region there from the rib buffer nearest to
# it. Regions in the array's channels are fed from the nearest spine buffer. With a
# feeder from the spine for every region, each spine buffer drove 15 of them, and
# the tile pins came 80 ps later.
set array_west [expr {[lindex $column_keys 0] - 45.0}]
set array_east $east_x
set west_tap [lindex $spine 0]
set east_tap [lindex $spine end]
set regions [cut_sinks [lmap iterm $heads {list {*}[sink_centre $iterm] $iterm}] $region_size $region_span]
set groups {}
foreach region $regions {
  set xs [lmap sink $region {lindex $sink 0}]
  set ys [lmap sink $region {lindex $sink 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $spine_dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $spine_dbu}]
  set side [expr {$y >= $hub_y ? "north" : "south"}]
  if {$x < $array_west} {
    dict lappend groups [list west $side] [list $x $y $region]
  } elseif {$x > $array_east} {
    dict lappend groups [list east $side] [list $x $y $region]
  } else {
    dict lappend groups [list array $x] [list $x $y $region]
  }
}

set builder_nets {}
set region_number 0
dict for {group members} $groups {
  lassign $group zone where
  if {$zone eq "array"} {
    lassign [nearest_tap $spine $where] tap_x tap_y tap_net
    set rib [list [list $tap_x $tap_y $tap_net]]
  } else {
    set side $where
    if {$zone eq "west"} {
      lassign $west_tap tap_x tap_y tap_net
      set rib_x $array_west
    } else {
      lassign $east_tap tap_x tap_y tap_net
      set rib_x $array_east
    }
    set member_ys [lmap member $members {lindex $member 1}]
    set far_y [expr {$side eq "north" ? [tcl::mathfunc::max {*}$member_ys] : [tcl::mathfunc::min {*}$member_ys]}]
    set rib [spine_path clk_rib $trunk_master [list [list $tap_x $tap_y] [list $rib_x $tap_y] [list $rib_x $far_y]] $tap_net]
  }
  foreach member $members {
    lassign $member x y region
    incr region_number
    set best {}
    foreach buffer $rib {
      if {$best eq {} || abs([lindex $buffer 1] - $y) < abs([lindex $best 1] - $y)} {
        set best $buffer
      }
    }
    lassign $best rib_x rib_y rib_net
    if {$zone eq "array"} {
      set path [list [list $rib_x $rib_y] [list $x $rib_y] [list $x $y]]
    } else {
      set path [list [list $rib_x $rib_y] [list $rib_x $y] [list $x $y]]
    }
    set root_net [lindex [spine_path clk_feed $feed_master $path $rib_net] end 2]
    $root_net rename "clk_region_$region_number"
    foreach sink $region {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $root_net
    }
    lappend builder_nets [$root_net getName]
  }
}
puts "Register regions: $region_number"

# Trunk wiring at twice the width and spacing
# Every net placed above the regions is long, and the wider wire halves its
# resistance. The region trees keep the default rule.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_rule [$spine_block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$spine_block getNets] {
  if {[string match clk_spine_net_* [$net getName]] || [string match clk_tile*_net_* [$net getName]]
      || [string match clk_feed_net_* [$net getName]] || [string match clk_rib_net_* [$net getName]]
      || [string match clk_ports_*_net_* [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "Trunk nets on the wide rule: $trunk_nets"

# Nets for the builder: the regions and the APB clock. The clock gates and cluster
# buffers drive their registers directly, because the builder put two levels of
# buffers under each of them, and those gates were the late end of the block.
lappend builder_nets [[[$spine_block findBTerm pclk] getNet] getName]
# The region trees span at most 40 um over 16 heads: the builder gets BUFx8 and
# BUFx6f for them, where config.mk's BUFx24 and BUFx16f put 288 BUFx24 into the
# regions, which took 6.4 mW on every cycle (runs/20).
set builder_args {}
set skip 0
foreach word $::env(CTS_ARGS) {
  if {$skip} {
    set skip 0
    continue
  }
  if {$word in {-root_buf -buf_list}} {
    set skip 1
    continue
  }
  lappend builder_args $word
}
lappend builder_args -root_buf BUFx8_ASAP7_75t_SL -buf_list {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set ::env(CTS_ARGS) [concat $builder_args [list -clk_nets [join $builder_nets " "]]]
puts "Builder arguments: $::env(CTS_ARGS)"
puts "Builder nets: [llength $builder_nets]"
