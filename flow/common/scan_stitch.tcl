# Scan chain stitching by location, run after global placement

# SCAN_CHAINS pairs each clock with its chain numbers, such as "clk {4 5 6} pclk {7}".
# A clock's scan flops are cut into vertical strips of equal count, one for each
# chain. A chain starts and ends at the south edge where the scan pins are: it
# climbs the west half of its strip and comes down the east half, snaking across
# bands 5 um high so that no link is long.
# ORFS sources hooks inside a procedure; the helpers below share these.
global block band dbu
set block [ord::get_db_block]
set band 5.0
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows of flops {x y inst} in bands, alternating in x; upward or downward
proc scan_snake {flops upward} {
  global band dbu
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 1] / ($band * $dbu))}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc scan_output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan_out low until stitching; free the port for the chain.
proc scan_release_port {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

foreach {clock chains} $::env(SCAN_CHAINS) {
  set flops {}
  foreach inst [get_cells [all_registers -clock $clock -edge_triggered]] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[string match SDFH* [[$db_inst getMaster] getName]]} {
      lappend flops [list {*}[scan_centre $db_inst] $db_inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chains]
  set total [llength $flops]

  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set order [concat [scan_snake [lrange $members 0 [expr {$middle - 1}]] 1] \
                      [scan_snake [lrange $members $middle end] 0]]

    # A chain that ended on a synchronizer's first stage would show a crossing
    # at scan_out, so the last flop that is no such stage moves to the end.
    set tail [llength $order]
    while {$tail > 0 && [string match *stage1* [[lindex $order [expr {$tail - 1}] 2] getName]]} {
      incr tail -1
    }
    if {$tail > 0 && $tail < [llength $order]} {
      set last [lindex $order [expr {$tail - 1}]]
      set order [concat [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]] [list $last]]
    }

    set chain [lindex $chains $strip]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set source [$port getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $source
    }
    puts $report "chain $chain clock $clock flops [llength $order]"
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $source
      set source [scan_output_net $inst]
      puts $report "  [$inst getName]"
    }
    [scan_release_port "scan_out\[$chain\]"] connect $source
    puts "Scan: chain $chain on $clock with [llength $order] flops"
  }
}
close $report

# Port buffers
# The scan ports were still free when the flow buffered the other ports, so each
# gets its buffer here, next to its pin: the port's net keeps the port and the
# buffer, and the chain moves to a new net on the other side. Moving the port off
# its net instead had left a net named like the port without it, which a written
# netlist then shorts to the port (scan_out unknown in the top's shift simulation).
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set suffix [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer "${suffix}_port_buffer"]
  set inner [odb::dbNet_create $block "${suffix}_port_net"]
  if {[string match scan_in* $name]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan: buffer on $name"
}
