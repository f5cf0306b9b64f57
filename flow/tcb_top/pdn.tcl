# Top power grid, M1 to M9

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M5 and M6 straps feed the rails between macros. M7 runs over everything,
# tiles included, and carries the M8 and M9 mesh down.
# M5 straps every 2.7 um would give each short row in the tile channels a via
# stack near both ends, but they took twice the M5 tracks and cost 336 ps of
# setup at global route in a trial (runs/14), so M5 stays at 5.4 um.
# M8 and M9 carry only supply, so their straps are at the deck's widest (2.0 um)
# with the 1.0 um spacing that wide metal needs (M8.S.8, M9.S.8). At a 6 um
# pitch each 16 um bump pad lands on two or three straps of its net.
# The via pitches keep V6 and V8 arrays at the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# A tile's supply pins are its M6 straps; the top's M7 straps cross them.
define_pdn_grid -name tiles -macro -cells tcb_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] && $master ni $memories} {
    lappend memories $master
  }
}
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Register file
# It draws 7.7 mW through 8 um bars in the die corner, 50 um from the nearest
# VSS bumps. Its own M5 to M7 straps lift the current to the mesh over its
# footprint, where the top grid has only one M7 strap of each net.
define_pdn_grid -name register_file -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.3
add_pdn_stripe -grid register_file -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid register_file -layer M7 -width 0.544 -spacing 0.192 -pitch 2.7 -offset 0.3
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
add_pdn_connect -grid register_file -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid register_file -layers {M7 M8}
