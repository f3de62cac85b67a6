# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that is fed from the
# bumps. M7 straps stand in two pairs on each of revision A's column boundaries, within
# 1.5 um of it, clear of the header vector pins and of the valid and ready pins beside the
# middle boundary.
set column_width [expr {0.9 * 0.95 * $::env(MAU_LENGTH_A) / 32}]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_pitch [format %.3f $column_width]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 is the tightest horizontal layer across the middle of the length and over the macro
# row, so its straps stand at twice the M5 pitch. At 5.4 um they took 14% of its tracks and
# global routing of the full design did not converge.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

foreach shift {-1.2 0.4} {
  set m7_offset [format %.3f [expr {$column_width - $core_left + $shift}]]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch -offset $m7_offset
}

# M8 and M9 straps are as wide as the deck allows, at its spacing for wide metal. Their
# pitches divide the bump pitches (half the stage height north-south, 64 um east-west) and
# each pair is centred on a bump row or column, so that every bump's pad covers the same
# straps. The bump rows lie at a quarter and three quarters of the stage height, so that
# stacked stages see the same bumps. A strap's offset places its centre, from the core's
# edge, and each pair's second strap lies 3 um above or east of its first.
set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set m8_pitch [format %.3f [expr {$die_top / 18.0}]]
set m8_first [expr {$core_bottom + 1.5}]
set m8_offset [format %.3f [expr {fmod($die_top / 4.0 - $m8_first, $m8_pitch)}]]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.4 -offset 4.1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6, V7 and V8 arrays break the cut spacing rules of the deck, which
# only the sign-off DRC shows. These pitches keep every cut at its rule's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# Each SRAM has its own M5 straps, placed from its own edge so that they lie wholly on its
# M4 supply stripes, and the core straps stop at its halo. A core strap can land on the
# stripes' ends, where no via fits, as it did on the west bank of revision A.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
