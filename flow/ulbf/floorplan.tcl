# Floorplan of ulbf: die, tiles, SRAMs, rows and taps, pins

read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_verilog $::env(TOP_NETLIST)
link_design ulbf

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# Outline from the tile abstract

set tile_master [$db findMaster ulbf_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
# The port strip under the tiles puts their south edge at 8.64 um, the least
# multiple of both the row pair (0.54 um) and the common pitch of the M4 and M6
# tracks (0.192 um), so that the tiles' edge pins land on the top's tracks. The
# taller strip also widens the strip 8:1, which gives the top's own area the room
# that the plan's 54% asks for (56% with a 4.32 um strip at placement).
set port_strip 8.10
set tile_y [expr {$port_strip + 0.54}]
# The channels between tiles are at least 5.4 um, and the pitch is a multiple of both the
# site (0.054 um) and the M5 track pitch (0.048 um), so that every tile's south pins land
# on the top's tracks as tile 0's do: with 88.56 um tiles and 5.4 um channels, the odd
# tiles' pins fell between tracks and pin access stopped (DRT-0073).
set tile_pitch [snap_up [expr {$tile_width + 5.4}] 0.432]
set die_height [expr {$tile_y + $tile_height + 0.54}]
set die_width [expr {8 * $die_height}]
set switched_east [expr {0.54 + $tile_pitch * 3 + $tile_width}]
set top_west [expr {0.54 + $tile_pitch * 8}]

# The switched domain must have its area before the rows are made, so that
# they are cut around it. read_upf knows none of the supply commands, so only
# the domain lines of the UPF are run here.
set upf [open $::env(TOP_UPF)]
foreach line [split [read $upf] "\n"] {
  if {[string match "create_power_domain *" $line]} { eval $line }
}
close $upf
set_domain_area PD_SW -area [list 0 $tile_y $switched_east [expr {$die_height - 0.27}]]

# The core stops a row short of the south and north edges, where the outer
# rails would lose their vias.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]]
source $::env(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl

# The tiles stand 0.54 um east of the M5 track grid's origin, so their south pins,
# which sit on the tile's own M5 tracks, would fall between the top's (no access point
# for some of them). The top's M5 tracks are moved by half a pitch onto them. Cells
# and SRAMs have no M5 pins.
set m5 [[ord::get_db_tech] findLayer M5]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m5]
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
puts [format "die %.2f x %.2f um" $die_width $die_height]

# Tiles, west to east

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ulbf_tile"} { lappend tiles [$inst getName] }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} { error "found [llength $tiles] tiles: $tiles" }
for {set t 0} {$t < 8} {incr t} {
  set x [expr {0.54 + $tile_pitch * $t}]
  place_macro -macro_name [lindex $tiles $t] -location [list $x $tile_y] -orientation R0 -exact
  puts [format "tile %s at %.2f %.2f" [lindex $tiles $t] $x $tile_y]
}

# SRAMs by master and name

proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp {(est|wgt|ws)_?(\d+)} [$inst getName] -> group index]} {
      error "[$inst getName]: no memory group in its name"
    }
    dict set found $group $index [$inst getName]
  }
  return $found
}
set rams [dict merge [memories fakeram_256x128] [memories fakeregfile_128x64]]
foreach group {est wgt ws} count {4 6 2} {
  if {![dict exists $rams $group] || [dict size [dict get $rams $group]] != $count} {
    error "expected $count memories of group $group, found [expr {[dict exists $rams $group] ? [dict values [dict get $rams $group]] : {none}}]"
  }
  foreach index [lsort -integer [dict keys [dict get $rams $group]]] {
    puts "memory $group$index: [dict get $rams $group $index]"
  }
}

# Every logic channel gets 14 um, and what the SRAM columns leave beyond that
# is shared out by the cell area of the units in each channel. The last one
# runs to the east edge.
set ram_width [um [[$db findMaster fakeram_256x128] getWidth]]
set ram_height [um [[$db findMaster fakeram_256x128] getHeight]]
set regfile_width [um [[$db findMaster fakeregfile_128x64] getWidth]]
set regfile_height [um [[$db findMaster fakeregfile_128x64] getHeight]]
# Detailed routing of commit 76c2862's database left half of its violations after the
# second pass (10,574 of 21,667) in the 50 um around the workspaces, 9,800 of them on
# the formation's nets: the former's channel held its cells at 64 to 70% and the
# engine's at 68 to 75%, while the output stage's held 40 to 55%. The former's share
# is raised from 0.10 to 0.20 (21.6 to 29.2 um), and the output stage's lowered from
# 0.30 to 0.20 (36.8 to 29.2 um).
set shares {output 0.20 weight_a 0.03 weight_b 0.03 former 0.20 engine 0.25 accumulator 0.27 east 0.02}
set spare [expr {$die_width - $top_west - 10 * $ram_width - $regfile_width - 14.0 * [dict size $shares]}]
if {$spare < 0} { error [format "the top region is %.2f um short of its channels" [expr {-$spare}]] }
set channel {}
dict for {name share} $shares {
  dict set channel $name [snap_up [expr {14.0 + $spare * $share}] 0.054]
}
puts "channels $channel"

# SRAM pairs stand back to back: the west one keeps its pins on its west
# edge, the east one is mirrored so that its pins face east. Rows snap to
# 2.16 um so that the M4 pins land on tracks.
set ram_y [snap [expr {($die_height - $ram_height) / 2}] 2.16]
proc place_pair {west east x} {
  global ram_width ram_y
  set x [snap $x 0.054]
  place_macro -macro_name $west -location [list $x $ram_y] -orientation R0 -exact
  place_macro -macro_name $east -location [list [expr {$x + $ram_width}] $ram_y] -orientation MY -exact
  puts [format "pair %s %s at %.3f" $west $east $x]
  return [expr {$x + 2 * $ram_width}]
}

# Pair p holds bits 128p+127:128p of both weight slots, so the slot select
# sits in the channel beside it.
set x [expr {$top_west + [dict get $channel output]}]
set x [place_pair [dict get $rams wgt 0] [dict get $rams wgt 3] $x]
set x [expr {$x + [dict get $channel weight_a]}]
set x [place_pair [dict get $rams wgt 1] [dict get $rams wgt 4] $x]
set x [expr {$x + [dict get $channel weight_b]}]
set x [place_pair [dict get $rams wgt 2] [dict get $rams wgt 5] $x]
set x [expr {$x + [dict get $channel former]}]

# Workspaces are mirrored so that their pins face the Givens engine.
set workspace_gap 4.32
set ws_y [snap [expr {($die_height - 2 * $regfile_height - $workspace_gap) / 2}] 2.16]
place_macro -macro_name [dict get $rams ws 0] -location [list $x $ws_y] -orientation MY -exact
set ws_y [snap_up [expr {$ws_y + $regfile_height + $workspace_gap}] 2.16]
place_macro -macro_name [dict get $rams ws 1] -location [list $x $ws_y] -orientation MY -exact
set x [snap [expr {$x + $regfile_width + [dict get $channel engine]}] 0.054]
set estimate_west $x
set x [place_pair [dict get $rams est 0] [dict get $rams est 1] $x]
set x [expr {$x + [dict get $channel accumulator]}]
set x [place_pair [dict get $rams est 2] [dict get $rams est 3] $x]
set east_channel [expr {$die_width - $x}]
puts [format "east channel %.2f um" $east_channel]
if {$east_channel < 14.0} { error "the east channel is narrower than 14 um" }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows and taps

# Tiles 0 to 3 are the only cells on VDD_SW, so their region keeps no rows.
foreach row [$block getRows] {
  if {[string match *_PD_SW [$row getName]]} { odb::dbRow_destroy $row }
}

# Channels 4 to 7 keep no rows above the port strip either. The tiles block M2 to M6, so a
# net between two channels runs down to the port strip and back up: on the first trial
# at this die the placer had put long-wire buffers and a scan-chain flop at mid-height
# in channels 3 and 4, and the repair after global routing stopped in the router on
# such a net (GRT-0183). Channel 3 to 4 keeps its rows for the clamps.
set rows_west [ord::microns_to_dbu [expr {0.54 + 4 * $tile_pitch}]]
set rows_east [ord::microns_to_dbu $top_west]
set strip_top [ord::microns_to_dbu $tile_y]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_top || [$box xMax] <= $rows_west || [$box xMin] >= $rows_east} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set row_west [$box xMin]
  set row_east [$box xMax]
  odb::dbRow_destroy $row
  set part 0
  foreach {west east} [list $row_west $rows_west $rows_east $row_east] {
    set west [expr {$row_west + (($west - $row_west + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($east - $west) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $west $y $orient HORIZONTAL $sites $site_width
    }
    incr part
  }
  incr cut_rows
}
puts "rows cut at channels 4 to 7: $cut_rows"
tapcell -distance 25 -halo_width_x 0.54 -halo_width_y 0.54 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# Pins

set pin_layer M5
proc pins {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend found [$term getName] }
  }
  return $found
}
proc span {edge west east} { format "%s:%.3f-%.3f" $edge $west $east }

# Antenna streams and the tiles' scan chains stand over their tiles.
for {set t 0} {$t < 8} {incr t} {
  set west [expr {0.54 + $tile_pitch * $t + 1.0}]
  set east [expr {$west + $tile_width - 2.0}]
  set names [pins "ant${t}_*"]
  for {set bit [expr {4 * $t}]} {$bit < 4 * $t + 4} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region [span bottom $west $east]
}

# clk, rst_n and the scan controls enter in the channel between tiles 4 and 5, where the
# clock's spine to the tile pins and its arm to the east region's tree take equal time.
set clock_entry [snap [expr {0.54 + 4 * $tile_pitch + $tile_width + ($tile_pitch - $tile_width) / 2}] 0.048]
set entry_pins {clk rst_n scan_en scan_mode}
for {set i 0} {$i < [llength $entry_pins]} {incr i} {
  place_pin -pin_name [lindex $entry_pins $i] -layer $pin_layer -pin_size {0.024 0.384} \
    -location [list [expr {$clock_entry + 0.48 * ($i - 1.5)}] 0.192] -force_to_die_boundary
}

# Estimates south below their SRAMs, the top's own chains beside them
set names [pins est_*]
for {set bit 32} {$bit < 36} {incr bit} { lappend names "scan_in\[$bit\]" "scan_out\[$bit\]" }
set_io_pin_constraint -pin_names $names -region [span bottom $estimate_west [expr {$die_width - 1.0}]]

# Layers north above the output stage, APB and handshake above the sequencer
set_io_pin_constraint -pin_names [pins lyr_*] \
  -region [span top [expr {$top_west + 0.5}] [expr {$top_west + [dict get $channel output] + 2 * $ram_width}]]
set_io_pin_constraint -pin_names [concat [pins apb_*] pclk presetn irq pm_sw_off_req pm_sw_pgood] \
  -region [span top [expr {$estimate_west - [dict get $channel engine] - $regfile_width - [dict get $channel former]}] $estimate_west]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# The top's own utilization counts its cells and SRAMs over the die less the
# tile outlines, so the port strip and the channels are part of it.
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "ulbf_tile"} continue
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set own_area [expr {$die_width * $die_height - 8 * $tile_width * $tile_height}]
puts [format "top utilization %.1f%%: %.0f um2 of cells and %.0f um2 of SRAMs over %.0f um2" \
  [expr {100 * ($cell_area + $ram_area) / $own_area}] $cell_area $ram_area $own_area]

write_db $::env(TOP_OUT)/floorplan.odb
