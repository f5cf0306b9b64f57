# Floorplan and scan targets on a placed level: openroad -exit scripts/check_floorplan.tcl
# with CHECK_LEVEL, CHECK_DB and CHECK_CHAINS (the stitcher's chain list) set.

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Flow settings and locked limits
proc setting {file name} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line "^\\s*(?:export\\s+|override\\s+export\\s+)?$name\\s*=\\s*(.*?)\\s*$" $text -> value]} {
    error "$name not set in $file"
  }
  return $value
}
set config flow/$level/config.mk
set limits signoff/$level.limits.toml
set top_layer [string trim [setting $limits top_layer] {"}]
set top_supply_layer [string trim [setting $limits top_supply_layer] {"}]
set max_layer [setting $config MAX_ROUTING_LAYER]

# Routing layers
proc layer_number {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}
if {$max_layer eq $top_layer} {
  pass "MAX_ROUTING_LAYER $max_layer is the limit's top layer"
} else {
  fail "MAX_ROUTING_LAYER $max_layer, limit $top_layer"
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $limit]} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $limit"
      }
    }
  }
}
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$supply_top == [layer_number $top_supply_layer]} {
  pass "power grid tops out on $top_supply_layer"
} else {
  fail "power grid tops out on routing level $supply_top, limit $top_supply_layer"
}

# Utilization of the free core area by standard cells
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set utilization_limit [dict get {tcb_tile 70.0 tcb_top 65.0} $level]
if {$unplaced == 0} {
  pass "every instance placed"
} else {
  fail "$unplaced instances unplaced"
}
if {$utilization <= $utilization_limit} {
  pass [format "utilization %.1f%% (at most %.0f%%)" $utilization $utilization_limit]
} else {
  fail [format "utilization %.1f%%, above %.0f%%" $utilization $utilization_limit]
}

# Pin sides
proc side_of {bterm} {
  global block
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides [dict get {
  tcb_tile {
    west {ctx_in* res_in*}
    east {ctx_out* res_out*}
    south {bc_* clk rst_n scan_*}
  }
  tcb_top {
    west {s_axis_*}
    east {m_axis_*}
    north {paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr pclk presetn}
    south {clk rst_n scan_*}
  }
} $level]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  if {$wanted eq ""} {
    fail "pin $name has no side"
  } elseif {[llength [$bterm getBPins]] == 0} {
    fail "pin $name not placed"
  } elseif {[side_of $bterm] ne $wanted} {
    fail "pin $name on the [side_of $bterm] edge, wanted $wanted"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "pins on their edges"
}

if {$level eq "tcb_tile"} {
  # Chain pins line up across the tile
  set skewed 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(ctx|res)_in(\[\d+\])$} [$bterm getName] -> bus bit]} continue
    set partner [$block findBTerm "${bus}_out$bit"]
    set in_y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
    set out_y [[[lindex [$partner getBPins] 0] getBBox] yCenter]
    if {$in_y != $out_y} { incr skewed }
  }
  if {$skewed == 0} {
    pass "each chain output at the height of its input"
  } else {
    fail "$skewed chain outputs not at the height of their inputs"
  }
}

if {$level eq "tcb_top"} {
  # Clock entry at the south-west corner
  foreach name {clk rst_n} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {[microns [$box xMin]] > 20.0} {
      fail "$name [microns [$box xMin]] um from the west corner"
    }
  }

  # Macro orientation and keep-outs: memories stand upright, so their M4
  # supply bars cross the M5 straps, and the pin edge faces a channel at least
  # 12 um wide with no macro in it.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {![string match fake* $master]} continue
    if {$orientation ni {R0 MY MX R180}} {
      fail "$name turned $orientation"
      continue
    }
    set facing [expr {$orientation in {R0 MX} ? "west" : "east"}]
    if {$facing eq "west"} {
      set channel [list [expr {[$box xMin] - 12 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + 12 * $dbu}] [$box yMax]]
    }
    lassign $channel x0 y0 x1 y1
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
        fail "$name faces [$other getName] across less than 12 um"
      }
    }
  }

  # Tiles: three rows of four, channels of at most 12 um, broadcast edge on a
  # channel between rows
  set tiles {}
  foreach inst $macros {
    if {[regexp {^u_tile_(\d+)$} [$inst getName] -> index]} { dict set tiles $index $inst }
  }
  if {[dict size $tiles] != 12} {
    fail "[dict size $tiles] tiles found, not 12"
  }
  dict for {index inst} $tiles {
    set box [$inst getBBox]
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    if {$column < 3} {
      set gap [microns [expr {[[[dict get $tiles [expr {$index + 1}]] getBBox] xMin] - [$box xMax]}]]
      if {$gap > 12.0 || $gap < 0} { fail "channel east of tile $index is $gap um" }
    }
    if {$row < 2} {
      set gap [microns [expr {[[[dict get $tiles [expr {$index + 4}]] getBBox] yMin] - [$box yMax]}]]
      if {$gap > 12.0 || $gap < 0} { fail "channel north of tile $index is $gap um" }
    }
    set wanted [expr {$row == 0 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fail "tile $index is [$inst getOrient], wanted $wanted"
    }
  }
  pass "macros checked: [llength $macros]"
}

# Scan
# Every flop is a scan flop, sits in exactly one chain whose links run from
# scan_in through SI and QN to scan_out, and each chain holds one clock domain.
# The port at the root of a net's clock tree, through buffers and clock gates
proc clock_root {net} {
  global roots_of
  if {$net eq "NULL"} { return "" }
  set name [$net getName]
  if {[info exists roots_of($name)]} { return $roots_of($name) }
  if {[llength [$net getBTerms]] > 0} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    set root ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      foreach pin {A CLK} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set roots_of($name) $root
  return $root
}

# The net that a chain link starts from, behind any repair buffers
proc link_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] $inst }
}
if {$plain == 0} {
  pass "no flop without scan"
} else {
  fail "$plain flops without scan"
}

set channel [open $::env(CHECK_CHAINS)]
set chains {}
set chain ""
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
    dict set chains $chain clock $clock
    dict set chains $chain flops {}
  } elseif {[string trim $line] ne ""} {
    dict with chains $chain { lappend flops [string trim $line] }
  }
}
close $channel

set chained {}
set lengths {}
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  lappend lengths [llength $flops]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set roots {}
  set broken 0
  foreach name $flops {
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain lists $name, which is no scan flop"
      incr broken
      break
    }
    set inst [dict get $scan_flops $name]
    if {[dict exists $chained $name]} { fail "$name in two chains" }
    dict set chained $name $chain
    if {[link_source [[$inst findITerm SI] getNet]] ne [link_source $source]} {
      incr broken
    }
    set source [[$inst findITerm QN] getNet]
    dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[link_source [$port getNet]] ne [link_source $source]} { incr broken }
  if {[string match *stage1* [lindex $flops end]]} {
    fail "chain $chain ends on a synchronizer's first stage"
  }
  if {$broken > 0} {
    fail "chain $chain has $broken broken links"
  } elseif {[dict size $roots] != 1} {
    fail "chain $chain spans clocks [dict keys $roots]"
  } else {
    pass "chain $chain: [llength $flops] flops on [dict keys $roots]"
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained == 0} {
  pass "every scan flop in a chain"
} else {
  fail "$unchained scan flops in no chain"
}
set expected [dict get {tcb_tile 4 tcb_top 4} $level]
if {[dict size $chains] != $expected} {
  fail "[dict size $chains] chains stitched, expected $expected"
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
