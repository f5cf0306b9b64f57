# Macro placement of the top: tiles, code and context memories, sample buffer and accumulator banks

# Every fakeram has its pins on its west edge (M4), so a macro in R0 faces west
# and one in MY faces east. Macros are paired face to face across a logic
# channel, and both ends of each channel open into logic. Objects are found by
# master and by the generate index in their instance names.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] == 0} {
    error "no $master instance matches $pattern"
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Lower-left corner, placed and fixed. Macro pins must sit on the top's
# tracks: memories' M4 pins need y on the 48 nm grid, tiles' M5 pins x on it
# too; 2.16 um is also a whole number of rows. A mirrored tile takes half a
# track more, because its M4 pins are 12 nm above a track before mirroring.
# Snapping keeps the macro inside the core.
proc put {inst x y orientation {shift 0.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [macro_size $inst] width height
  set x [expr {round($x / 0.432) * 0.432}]
  set x [expr {max($x, ceil([$core xMin] / 0.432 / $dbu) * 0.432)}]
  set x [expr {min($x, floor(([$core xMax] / $dbu - $width) / 0.432) * 0.432)}]
  set y [expr {round($y / 2.16) * 2.16}]
  set y [expr {max($y, ceil([$core yMin] / 2.16 / $dbu) * 2.16)}]
  set y [expr {min($y, floor(([$core yMax] / $dbu - $height - $shift) / 2.16) * 2.16) + $shift}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Channel widths: the tile rows step by a whole number of 2.16 um. A face-to-face pair of 256x256 macros brings about 1,040
# pins into its channel, a pair of 256x128 macros or the register file about 540.
set wide_channel 22.0
set narrow_channel 14.0
set tile_channel_x 10.0
# The channels between tile rows carry the spine and the pins of eight tiles: at
# 10.8 um the global router detoured the spine and the worst path read -1,034 ps.
# The rows are set below, each on an M6 track phase of its own.
set back_gap 2.0

# Tiles, three rows of four in the middle
# Tile pins for broadcast and clock are on the tile's south edge. Row 0 is
# mirrored so that it and row 1 face the channel between them; row 2 faces the
# channel below it.
#
# Each row's y also sets where the top's M6 tracks (0.064 um pitch, offset 0.016)
# cross the tiles' M5 pins, which reach 0.096 um in from the edge. A via to M6
# covers 0.027 um of M5 each side of its track, and one that reaches past a pin's
# inner end breaks M5's end-of-line rule. A row at 2.16 um times k has its track
# 0.048 um in when k is 2 modulo 4; the mirrored row, with its half M4 track of
# shift, has it 0.040 um in when k is 1 modulo 4. With rows 101.52 um apart the
# mirrored row 0 had its track 0.072 um in, and row 2's usable track lay beside
# the top's M6 strap: 456 end-of-line and 167 spacing marks (runs/14). The rows
# now step 105.84 and 103.68 um, which leaves channels of 25.92 and 23.76 um.
set tiles [macros_of tcb_tile {u_tile_(\d+)$}]
lassign [macro_size [dict get $tiles 0]] tile_width tile_height
set row_steps {0 49 97}
set row_phases {1 2 2}
set west_width 136.0
set array_left [expr {$core_left + $west_width + 12.0}]
set array_height [expr {[lindex $row_steps end] * 2.16 + $tile_height}]
set k0 [expr {int(floor(($core_bottom + ($core_top - $core_bottom - $array_height) / 2) / 2.16))}]
while {$k0 % 4 != [lindex $row_phases 0]} {
  incr k0 -1
}
foreach step $row_steps phase $row_phases {
  if {($k0 + $step) % 4 != $phase} {
    error "tile row at 2.16 um x [expr {$k0 + $step}] is off its M6 track phase"
  }
}
if {$k0 * 2.16 < $core_bottom || ($k0 + [lindex $row_steps end]) * 2.16 + $tile_height > $core_top} {
  error "tile array does not fit the core"
}
dict for {index tile} $tiles {
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  set x [expr {$array_left + $column * ($tile_width + $tile_channel_x)}]
  set y [expr {($k0 + [lindex $row_steps $row]) * 2.16}]
  if {$row == 0} {
    put $tile $x $y MX 0.024
  } else {
    put $tile $x $y R0
  }
}
set array_right [expr {$array_left + 4 * $tile_width + 3 * $tile_channel_x}]

# West column, south band: sample buffer at the corner by the clock entry, and
# the four context memories. The register file and context 0 share a channel,
# contexts 1 and 2 another, and context 3 faces the tiles.
set buffer [dict get [macros_of fakeregfile_64x64 {(u_ingest)}] u_ingest]
set contexts [macros_of fakeram_256x128 {g_memory\W*(\d)\W}]
lassign [macro_size $buffer] buffer_width
lassign [macro_size [dict get $contexts 0]] context_width
set x $core_left
put $buffer $x $core_bottom MY
set x [expr {$x + $buffer_width + $narrow_channel}]
put [dict get $contexts 0] $x $core_bottom R0
set x [expr {$x + $context_width + $back_gap}]
put [dict get $contexts 1] $x $core_bottom MY
set x [expr {$x + $context_width + $narrow_channel}]
put [dict get $contexts 2] $x $core_bottom R0
set x [expr {$x + $context_width + $back_gap}]
put [dict get $contexts 3] $x $core_bottom MY

# West column, north band: E1 code memories 0 and 1 face each other, 2 faces
# the tiles, and the Legendre memory sits under code memory 0 facing east.
set codes [macros_of fakeram7_256x256 {g_e1\W*(\d)\W}]
set legendre [dict get [macros_of fakeram_256x64 {(u_code_fetch)}] u_code_fetch]
lassign [macro_size [dict get $codes 0]] code_width code_height
lassign [macro_size $legendre] legendre_width legendre_height
set y [expr {$core_top - $code_height}]
set x $core_left
put [dict get $codes 0] $x $y MY
put $legendre $x [expr {$y - $back_gap - $legendre_height}] MY
set x [expr {$x + $code_width + $wide_channel}]
put [dict get $codes 1] $x $y R0
set x [expr {$x + $code_width + $back_gap}]
put [dict get $codes 2] $x $y MY

# East column: the accumulator banks, each a square of four macros around its
# own add pipeline. Bank 0 is the western pair of columns, bank 1 the eastern;
# macro k of a bank sits in column k / 2, row k % 2.
set banks [macros_of fakeram7_256x256 {g_bank\W*(\d\W+g_macro\W*\d)\W}]
lassign [macro_size [lindex [dict values $banks] 0]] bank_width bank_height
set bank_span [expr {2 * $bank_height + $back_gap}]
set bank_bottom [expr {$core_bottom + ($core_top - $core_bottom - $bank_span) / 2}]
set east_width [expr {4 * $bank_width + 2 * $wide_channel + $back_gap}]
set east_left [expr {$core_right - $east_width}]
dict for {key macro} $banks {
  regexp {^(\d)\W+g_macro\W*(\d)$} $key -> bank k
  set column [expr {2 * $bank + $k / 2}]
  set x [expr {$east_left + $column * $bank_width + ($column + 1) / 2 * $wide_channel \
    + ($column >= 2 ? $back_gap : 0)}]
  set y [expr {$bank_bottom + ($k % 2) * ($bank_height + $back_gap)}]
  put $macro $x $y [expr {$column % 2 == 0 ? "MY" : "R0"}]
}
if {$east_left < $array_right + 12.0} {
  error "accumulator column overlaps the tiles: widen the die"
}
