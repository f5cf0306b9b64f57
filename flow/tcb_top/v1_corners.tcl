# V1 cuts that break the deck's corner-to-corner rule V1.S.2
#
# The technology LEF gives V1 only a spacing of 18 nm, which the detailed router
# keeps corner to corner too. The kit's deck wants 23 nm corner to corner between
# two cuts whose facing edges both carry a 5 nm M2 end-cap (V1.S.2), and every
# routed VIA12 has those end-caps on its east and west edges. Two cuts on
# neighbouring M2 tracks (18 nm apart) that do not overlap in x are therefore
# too close when less than 14.3 nm lie between them in x; cuts that overlap in x
# or y fall under the projection rules (V1.S.1), which the router keeps.
# v1_corner_pairs lists such pairs among the signal nets' cuts and the supply
# nets' cuts: {net_a net_b x y} in um, x y the middle of the gap.

proc v1_cut_boxes {block} {
  set tech [[$block getDataBase] getTech]
  set v1 [$tech findLayer V1]
  set cuts {}
  # signal and clock wires
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op != $odb::dbWireDecoder_TECH_VIA && $op != $odb::dbWireDecoder_VIA} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set boxes [[$decoder getTechVia] getBoxes]
      } else {
        set boxes [[$decoder getVia] getBoxes]
      }
      foreach box $boxes {
        if {[$box getTechLayer] ne $v1} {
          continue
        }
        lappend cuts [list $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  # supply nets' special wires
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $v1} {
            continue
          }
          lappend cuts [list $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $cuts
}

# Pairs of cuts apart in both x and y with less than the rule between corners
proc v1_corner_pairs {block {rule_nm 23.0}} {
  set dbu [[[$block getDataBase] getTech] getDbUnitsPerMicron]
  set limit [expr {$rule_nm * $dbu / 1000.0}]
  set bin [expr {int(ceil($limit)) + 40 * $dbu / 1000}]
  set grid {}
  set cuts [v1_cut_boxes $block]
  foreach cut $cuts {
    lassign $cut net x0 y0 x1 y1
    dict lappend grid "[expr {$x0 / $bin}],[expr {$y0 / $bin}]" $cut
  }
  set pairs {}
  set seen {}
  foreach cut $cuts {
    lassign $cut net x0 y0 x1 y1
    set bx [expr {$x0 / $bin}]
    set by [expr {$y0 / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $grid $key]} {
          continue
        }
        foreach other [dict get $grid $key] {
          lassign $other onet ox0 oy0 ox1 oy1
          # apart in x and in y
          set gx [expr {max($ox0 - $x1, $x0 - $ox1)}]
          set gy [expr {max($oy0 - $y1, $y0 - $oy1)}]
          if {$gx <= 0 || $gy <= 0} {
            continue
          }
          if {hypot($gx, $gy) >= $limit} {
            continue
          }
          set id [lsort [list "$x0,$y0" "$ox0,$oy0"]]
          if {[dict exists $seen $id]} {
            continue
          }
          dict set seen $id 1
          set mx [expr {($x0 + $x1 + $ox0 + $ox1) / 4.0 / $dbu}]
          set my [expr {($y0 + $y1 + $oy0 + $oy1) / 4.0 / $dbu}]
          lappend pairs [list $net $onet $mx $my [list $x0 $y0 $x1 $y1] [list $ox0 $oy0 $ox1 $oy1]]
        }
      }
    }
  }
  return [list [llength $cuts] $pairs]
}
