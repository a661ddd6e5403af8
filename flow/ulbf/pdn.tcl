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

# Mesh geometry. The M7 pitch is a tenth of the tile pitch, so every channel
# between tiles gets one VDD and one VSS strap at its middle, and each tile
# gets one close to its middle, where its pins' current is drawn.
set tile_box [[$block findInst u_tile0] getBBox]
set tile_pitch [ord::dbu_to_microns [expr {[[[$block findInst u_tile1] getBBox] xMin] - [$tile_box xMin]}]]
set channel_middle [expr {[ord::dbu_to_microns [$tile_box xMax]] + ($tile_pitch - [ord::dbu_to_microns [$tile_box getDX]]) / 2}]
set m7_width 0.288
set m7_spacing 0.384
set m7_pitch [expr {$tile_pitch / 10}]
set m7_offset [expr {fmod($channel_middle - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]

# M8 and M9 straps need the 1.0 um spacing of wide metal, so 1.7 um is the
# widest a VDD and a VSS strap can be in each 5.4 um pitch. Offsets are strap
# centres, VDD first. Two VDD straps and a VSS strap fit in the port strip,
# under the switched region. The switched grid, whose offsets count from its
# region, repeats the same rows.
set mesh_spacing 1.0
set mesh_pitch 5.4
set m8_width 1.7
set m8_offset 0.95
set m9_width 1.7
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

# The halo stays off the SRAMs' north and south edges: the rail at the edge of
# their placement halo would otherwise lie in it and get no via from M5.
define_pdn_grid -name memories -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0.54 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# A workspace draws more than an SRAM from a fifth of its area, so its straps
# are twice as dense.
define_pdn_grid -name workspaces -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0.54 0}
add_pdn_stripe -grid workspaces -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid workspaces -layers {M4 M5}
add_pdn_connect -grid workspaces -layers {M5 M6}

# The core grid would also fill the switched region, so it is built first
# with that region blocked.
set blockages {}
foreach layer {M5 M6 M7 M8 M9} {
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
}

# Keep M5 and M6 straps off the west edges of tiles 4 to 7. Their chain and bus
# inputs arrive there on M4 and M6, and a strap 0.18 um from the edge left the
# router no M5 track for the last via outside the tile. The east edges, 0.78 um
# from the nearest strap, route clean.
set pin_clearance [ord::microns_to_dbu 1.0]
foreach name $other_tiles {
  set box [[$block findInst $name] getBBox]
  foreach layer {M5 M6} {
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $pin_clearance}] [$box yMin] [$box xMin] [$box yMax]]
  }
}
# Tile 3's east edge faces the core grid across the switched region's edge, with no
# macro halo between. At the tile pitch of 94.176 um a VDD strap on M5, and the ends of
# the M6 straps, stood 0.13 um from it, and detailed routing left 27 to 35 spacing
# violations at tile 3's chain, bus and status pins there after 30 iterations. The
# other tiles' east edges, 0.56 um and more from a strap, routed clean. That edge keeps
# the same clearance as the west edges.
foreach layer {M5 M6} {
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$region_box xMax] [$region_box yMin] [expr {[$region_box xMax] + $pin_clearance}] [$region_box yMax]]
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

# Likewise the VSS straps of M9 over the switched region are joined to their
# stubs in the port strip, so that its cells under tiles 0 to 3 reach VSS bumps.
set m9 [[ord::get_db_tech] findLayer M9]
set edge [$region_box yMin]
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
    if {[$box yMin] != $edge || [$box xMax] > [$region_box xMax]} continue
    odb::dbSBox_create $ground $m9 [$box xMin] [expr {$edge - 2000}] \
      [$box xMax] [expr {$edge + 1000}] STRIPE
  }
}

# Bump landing. Sign-off feeds each bump at its pad's centre, on its three M9
# straps. Both nets have bumps on both bump rows, but only one net has an M8
# row under each, so a VSS bump fed 2 um along M9 before it reached VSS on M8
# (2.16% drop on VSS, 1.53% with landing). Under each bump the nearest M8 row
# is therefore given to the bump's net for half a bump pitch either side.
set bump_pitch 50.0
set bump_rows {43.58 93.58}
set pad_size 16.0
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set region_east [ord::dbu_to_microns [$region_box xMax]]
set m7 [[ord::get_db_tech] findLayer M7]
set half_gap [expr {$mesh_spacing / 2}]
set supplies {VDD VDD_SW VSS}

foreach bump_y $bump_rows {
  set row [lsearch $bump_rows $bump_y]
  set y [ord::microns_to_dbu $bump_y]

  # The M8 row nearest the bump row, and which net owns it where
  set row_boxes {}
  set nearest {}
  foreach name $supplies {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > [ord::microns_to_dbu $mesh_pitch]} continue
        lappend row_boxes [list $name $box $distance]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
    }
  }
  set owners {}
  foreach item $row_boxes {
    lassign $item name box distance
    if {$distance == $nearest} {
      lappend owners $name [$box xMin] [$box xMax]
      set row_bottom [$box yMin]
      set row_top [$box yMax]
    }
  }
  set row_middle [expr {($row_bottom + $row_top) / 2}]

  # Bumps whose net does not own the row under them. Columns stand at odd
  # multiples of half the bump pitch, with VDD (VDD_SW over tiles 0 to 3) and
  # VSS alternating along each row and between the rows.
  set zones {}
  for {set column 0} {$bump_pitch * ($column + 0.5) + $pad_size / 2 <= $die_width} {incr column} {
    set x [expr {$bump_pitch * ($column + 0.5)}]
    if {($column + $row) % 2} {
      set net VSS
    } else {
      set net [expr {$x < $region_east ? "VDD_SW" : "VDD"}]
    }
    set owner ""
    foreach {name low high} $owners {
      if {[ord::microns_to_dbu $x] >= $low && [ord::microns_to_dbu $x] <= $high} { set owner $name }
    }
    if {$owner eq $net} continue
    set segment [list [ord::microns_to_dbu [expr {max(0, $x - $bump_pitch / 2 + $half_gap)}]] \
      [ord::microns_to_dbu [expr {min($die_width, $x + $bump_pitch / 2 - $half_gap)}]]]
    set cleared [list [ord::microns_to_dbu [expr {$x - $bump_pitch / 2 - $half_gap}]] \
      [ord::microns_to_dbu [expr {$x + $bump_pitch / 2 + $half_gap}]]]
    lappend zones [list $net $segment $cleared]
  }

  # Clear the other nets' row, vias and edge pins from each zone
  set landing_vias {}
  foreach name $supplies {
    foreach port [[$block findNet $name] getBTerms] {
      foreach pin [$port getBPins] {
        set kept {}
        foreach box [$pin getBoxes] {
          set inside 0
          foreach zone $zones {
            lassign $zone net segment cleared
            if {$net ne $name && [$box getTechLayer] eq $m8 && [$box yMin] == $row_bottom
                && [$box xMin] >= [lindex $cleared 0] && [$box xMax] <= [lindex $cleared 1]} {
              set inside 1
            }
          }
          if {!$inside} { lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        if {[llength $kept] == [llength [$pin getBoxes]]} continue
        set new_pin [odb::dbBPin_create $port]
        foreach box $kept { odb::dbBox_create $new_pin {*}$box }
        $new_pin setPlacementStatus [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
      }
    }
    set wire [lindex [[$block findNet $name] getSWires] 0]
    foreach box [concat {*}[lmap one [[$block findNet $name] getSWires] { $one getWires }]] {
      if {[$box isVia]} {
        lassign [$box getViaXY] via_x via_y
        if {$via_y < $row_bottom || $via_y > $row_top} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M7 M8}} continue
        foreach zone $zones {
          lassign $zone net segment cleared
          if {$net ne $name && $via_x >= [lindex $cleared 0] && $via_x <= [lindex $cleared 1]} {
            dict set landing_vias $bottom $via
            odb::dbSBox_destroy $box
            break
          }
        }
      } elseif {[$box getTechLayer] eq $m8 && [$box yMin] == $row_bottom} {
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach zone $zones {
          lassign $zone net segment cleared
          if {$net eq $name} continue
          set cut {}
          foreach piece $pieces {
            lassign $piece low high
            if {[lindex $cleared 0] > $low} { lappend cut [list $low [expr {min($high, [lindex $cleared 0])}]] }
            if {[lindex $cleared 1] < $high} { lappend cut [list [expr {max($low, [lindex $cleared 1])}] $high] }
          }
          set pieces $cut
        }
        if {$pieces eq [list [list [$box xMin] [$box xMax]]]} continue
        odb::dbSBox_destroy $box
        foreach piece $pieces {
          lassign $piece low high
          if {$high - $low < [ord::microns_to_dbu $m8_width]} continue
          odb::dbSBox_create $wire $m8 $low $row_bottom $high $row_top STRIPE
        }
      }
    }
  }

  # Lay the bump's net into the zone and drop vias to its M9 and M7 straps
  foreach zone $zones {
    lassign $zone net segment cleared
    lassign $segment low high
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $m8 $low $row_bottom $high $row_top STRIPE
    foreach strap [concat {*}[lmap one [[$block findNet $net] getSWires] { $one getWires }]] {
      if {[$strap isVia]} continue
      set layer [$strap getTechLayer]
      if {$layer ne $m9 && $layer ne $m7} continue
      if {[$strap xMin] < $low || [$strap xMax] > $high} continue
      if {[$strap yMin] > $row_bottom || [$strap yMax] < $row_top} continue
      set bottom [expr {$layer eq $m9 ? "M8" : "M7"}]
      odb::dbSBox_create $wire [dict get $landing_vias $bottom] \
        [expr {([$strap xMin] + [$strap xMax]) / 2}] $row_middle STRIPE
    }
  }
}

write_db $::env(TOP_OUT)/pdn.odb
