# Power grid of ulbf: VDD and VSS mesh, VDD_SW mesh over tiles 0 to 3

read_db $::env(TOP_OUT)/floorplan.odb
set block [ord::get_db_block]

# Supply nets

foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  $net setSpecial
  $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
}
add_global_connection -net VDD -inst_pattern {^(?!u_tile[0-3]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_tile[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -region PD_SW -power VDD_SW -ground VSS

# Mesh geometry. The M7 pitch is a fifth of the tile pitch, so every channel
# between tiles gets one VDD and one VSS strap at its middle.
set tile_box [[$block findInst u_tile0] getBBox]
set tile_pitch [ord::dbu_to_microns [expr {[[[$block findInst u_tile1] getBBox] xMin] - [$tile_box xMin]}]]
set channel_middle [expr {[ord::dbu_to_microns [$tile_box xMax]] + ($tile_pitch - [ord::dbu_to_microns [$tile_box getDX]]) / 2}]
set m7_width 0.288
set m7_spacing 0.384
set m7_pitch [expr {$tile_pitch / 5}]
set m7_offset [expr {fmod($channel_middle - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]

# M8 and M9 straps need the 1.0 um spacing of wide metal. Offsets are strap
# centres, VDD first. M8 is 1.2 um wide so that a VDD and a VSS strap both fit
# in the port strip, under the switched region. The switched grid, whose
# offsets count from its region, repeats the same rows.
set mesh_spacing 1.0
set mesh_pitch 5.4
set m8_width 1.2
set m8_offset 0.7
set m9_width 1.6
set region_box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set region_south [ord::dbu_to_microns [$region_box yMin]]
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set switched_m8_offset [expr {fmod($m8_offset + $core_south - $region_south + 10 * $mesh_pitch, $mesh_pitch)}]

# Core grid on VDD

define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles join from M7 to their M6 pins, SRAMs from M5 to their M4 pins

set switched_tiles {}
set other_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ulbf_tile"} continue
  if {[regexp {^u_tile[0-3]$} [$inst getName]]} {
    lappend switched_tiles [$inst getName]
  } else {
    lappend other_tiles [$inst getName]
  }
}
define_pdn_grid -name tiles -macro -instances $other_tiles -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The core grid would also fill the switched region, so it is built first
# with that region blocked.
set blockages {}
foreach layer {M5 M6 M7 M8 M9} {
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
}
pdngen
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -region PD_SW -power VDD_SW -ground VSS
# Switched grid over tiles 0 to 3

define_pdn_grid -name switched -voltage_domains PD_SW -pins {M9} -starts_with POWER
add_pdn_stripe -grid switched -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid switched -layer M8 -width $m8_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $switched_m8_offset
add_pdn_stripe -grid switched -layer M9 -width $m9_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid switched -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name switched_tiles -macro -instances $switched_tiles -voltage_domains PD_SW
add_pdn_connect -grid switched_tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
pdngen

# pdngen leaves the two grids apart, so the VSS rows of M8 are bridged across
# the region's east edge to join the grounds.
set m8 [[ord::get_db_tech] findLayer M8]
set ground [lindex [[$block findNet VSS] getSWires] 0]
set edge [$region_box xMax]
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m8} continue
    if {[$box xMax] < $edge - 5000 || [$box xMax] > $edge} continue
    odb::dbSBox_create $ground $m8 [expr {[$box xMax] - 1000}] [$box yMin] \
      [expr {$edge + 5000}] [$box yMax] STRIPE
  }
}

write_db $::env(TOP_OUT)/pdn.odb
