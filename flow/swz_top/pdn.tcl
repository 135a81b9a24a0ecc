# ============================================================================
# pdn.tcl    Top grid from M1 rails to the M8 and M9 mesh
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

set tile_build $::env(TILE_BUILD)
open_stage 2_1_scan.odb $tile_build/swz_tile_ss.lib

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# The port-buffer strips below the south tiles and above the north tiles
# each get one M6 pair, centred, which joins their M5 straps to M7. The
# floorplan made the two strips congruent on the 5.4 um strap pitch.
set south_tile_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "swz_tile" || [$inst getOrient] ne "MX"} continue
  set south_tile_y [[$inst getBBox] yMin]
}
set strip_centre [expr {($south_tile_y + [$core yMin]) / 2.0 / $dbu - [$core yMin] / double($dbu)}]
set m6_width   0.288
set m6_spacing 0.096
set m6_offset  [expr {$strip_centre - $m6_width - $m6_spacing / 2}]
puts [format "M6 pairs at 5.4 um from %.3f um above the core edge" $m6_offset]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 2.700
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch 5.400 -offset $m6_offset

# M7 runs over the tiles too and drops onto their M6 straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.320 -pitch 10.800 -offset 5.400

# Mesh under the 45 um bump checkerboard. A VSS and VDD pair of M9 straps
# runs under each bump column and a pair of M8 straps under each bump row, so
# every bump lands where straps of its own net cross on both layers, and the
# two nets take the same path down to M7.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 45.000 -offset 31.750
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 45.000 -offset 20.500

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep the V6 and V8 arrays inside the deck's spacing, which
# pdngen's default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

define_pdn_grid -name tiles -macro -cells swz_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies floorplan bumps
close_stage 3_pdn.odb
