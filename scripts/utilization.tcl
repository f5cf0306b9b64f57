# Areas of one database: openroad -exit scripts/utilization.tcl with UTIL_DB set

if {![info exists ::env(UTIL_DB)] || ![file readable $::env(UTIL_DB)]} {
  puts "UTIL ERROR no readable database in UTIL_DB"
  exit 1
}
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "UTIL ERROR $::env(UTIL_DB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
  global dbu
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set cells 0.0
set taps 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $size}]
  } elseif {[$master getType] eq "CORE" && ![string match DECAP* [$master getName]]} {
    set cells [expr {$cells + $size}]
    incr count
  }
}

puts [format "UTIL die_width_um %.3f" [expr {double([$die dx]) / $dbu}]]
puts [format "UTIL die_height_um %.3f" [expr {double([$die dy]) / $dbu}]]
puts [format "UTIL core_area_um2 %.1f" [area $core]]
puts [format "UTIL macro_area_um2 %.1f" $macros]
puts [format "UTIL tap_area_um2 %.1f" $taps]
puts [format "UTIL cell_area_um2 %.1f" $cells]
puts "UTIL cells $count"
# A synthesized database has no core yet.
if {[area $core] > 0} {
  puts [format "UTIL free_utilization_pct %.2f" [expr {100.0 * $cells / ([area $core] - $macros)}]]
  puts [format "UTIL core_utilization_pct %.2f" [expr {100.0 * ($cells + $taps + $macros) / [area $core]}]]
} else {
  puts "UTIL free_utilization_pct 0"
  puts "UTIL core_utilization_pct 0"
}
puts "UTIL done"
