# Global placement of ulbf at the slow corner

source $::env(PROJECT_ROOT)/flow/common/settings.tcl

read_corners SS
foreach lib $::env(TOP_MACRO_LIBS) { read_liberty -corner ss $lib }
read_db $::env(TOP_OUT)/pdn.odb
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set_estimates
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $::env(TOP_OUT)/reports
file mkdir $reports
write_report $reports/place.check_setup.rpt { check_setup -verbose }

# The switched region holds no cells once the grid is built, and global
# placement diverges on an empty region, so it is removed here.
set block [ord::get_db_block]
set switched [$block findGroup PD_SW]
if {$switched ne "NULL"} { odb::dbGroup_destroy $switched }
set switched [$block findRegion PD_SW]
if {$switched ne "NULL"} { odb::dbRegion_destroy $switched }

# Synthesis buffers
# Synthesis leaves its fan-out buffering as series chains, each buffer with ten loads
# and the next buffer: on the third pass a chain of eleven from
# u_estimate_accumulator/stage2_factor[8] took about 500 ps, and the ECO that rebuilt it
# as a tree on Steiner estimates lost 130 ps once routed. Every buffer goes before
# global placement, and the placement's repair_design builds each net's tree on placed
# loads. No clock tree exists yet, so the command's sweep of all buffers is meant.
proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^BUFx} [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
set buffers [buffer_count]
remove_buffers
puts "synthesis buffers removed: [expr {$buffers - [buffer_count]}] of $buffers"

# Scan flops
# scan_replace crashes on asap7, so every DFFHQN is rebuilt as the SDFH of the same
# drive and flavour under its own name. The reset synchronizers keep their
# asynchronous flops, which have no scan twin, and the two-flop synchronizers stay
# out of scan as the plan has it, so that no scan multiplexer delays their second
# stage. The enables join scan_en only at placement: as one net of 12,000 pins to a port
# on the south edge, it pulled the output stage and the engines west into the channels
# between tiles, and each timing-driven round spent most of its time rebuffering it.
set db [ord::get_db]
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  if {[regexp {sync_stage[12]} [$inst getName]]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  lappend scan_flops $scan_flop
}
global_connect
puts "scan flops: [llength $scan_flops]"

# Registers beside the clamps of tiles 0 to 3
# The last stages of the sequencer's outputs, the tiles' clock gate and the
# pm_sw_pgood and rst_n synchronizers of the lower ports drive the tiles' pins and
# the clamps under tiles 0 to 3 within one cycle or within the ports' budget, while
# their inputs have a cycle each (stages) or are asynchronous (synchronizers).
# Wirelength alone puts them anywhere along the strip, so they are fixed under the
# middle of tiles 0 to 3, where the clock tree's node for those tiles stands (midway
# between the clock pins of tiles 1 and 2), and the head-mode and chain-clamp stages
# in the channel between tiles 3 and 4.
# The earlier stages were left to the placer, which put them beside the sequencer or
# beside the last stage, so that one stage spanned 580 to 660 um in a cycle: at global
# route on commit 76c2862 the sequencer's mute state missed the first chain-clamp
# stage by 447 ps. They are fixed in the port strip at even steps between the
# sequencer, in the channel east of the workspaces, and the last stage.
proc clock_pin_x {tile} {
  lassign [[[[ord::get_db_block] findInst $tile] findITerm clk] getAvgXY] found x y
  return [ord::dbu_to_microns $x]
}
set lower_middle [expr {([clock_pin_x u_tile1] + [clock_pin_x u_tile2]) / 2}]
set channel_middle [expr {([ord::dbu_to_microns [[[$block findInst u_tile3] getBBox] xMax]] + \
  [ord::dbu_to_microns [[[$block findInst u_tile4] getBBox] xMin]]) / 2}]
set workspace_east 0
set estimate_west 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set workspace_east [expr {max($workspace_east, [ord::dbu_to_microns [$box xMax]])}] }
    fakeram_256x128 {
      if {[regexp {^u_est} [$inst getName]]} {
        set estimate_west [expr {min($estimate_west, [ord::dbu_to_microns [$box xMin]])}]
      }
    }
  }
}
set sequencer_x [expr {($workspace_east + $estimate_west) / 2}]
puts [format "anchors: tiles 0 to 3 at %.2f, channel 3 to 4 at %.2f, sequencer at %.2f um" \
  $lower_middle $channel_middle $sequencer_x]
proc between {from to step steps} { expr {$from + ($to - $from) * $step / double($steps)} }
set anchors [list \
  {^u_lower_pgood_sync/} lower \
  {^u_lower_port_reset_sync/} lower \
  {^tiles_rst_n_stage\\?\[2\\?\]} lower \
  {^tiles_clk_en_stage\\?\[2\\?\]} lower \
  {^iso_io_stage\\?\[2\\?\]} lower \
  {^u_tiles_clock_gate/} lower \
  {^head4_stage\\?\[1\\?\]} channel \
  {^iso_chain_stage\\?\[1\\?\]} channel \
  {^tiles_rst_n_stage\\?\[0\\?\]} lower_step1 \
  {^tiles_clk_en_stage\\?\[0\\?\]} lower_step1 \
  {^iso_io_stage\\?\[0\\?\]} lower_step1 \
  {^tiles_rst_n_stage\\?\[1\\?\]} lower_step2 \
  {^tiles_clk_en_stage\\?\[1\\?\]} lower_step2 \
  {^iso_io_stage\\?\[1\\?\]} lower_step2 \
  {^head4_stage\\?\[0\\?\]} channel_step1 \
  {^iso_chain_stage\\?\[0\\?\]} channel_step1]
set anchored {}
set slot {lower 0 channel 0 lower_step1 0 lower_step2 0 channel_step1 0}
set step_x [dict create \
  lower_step1 [between $sequencer_x $lower_middle 1 3] \
  lower_step2 [between $sequencer_x $lower_middle 2 3] \
  channel_step1 [between $sequencer_x $channel_middle 1 2]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
  foreach {pattern place} $anchors {
    if {![regexp $pattern [$inst getName]]} continue
    set index [dict get $slot $place]
    if {$place eq "lower"} {
      set x [expr {$lower_middle + 1.08 * ($index - 4)}]
      set y 1.08
    } elseif {$place eq "channel"} {
      set x [expr {$channel_middle - 1.0}]
      set y [expr {68.04 + 0.54 * $index}]
    } else {
      set x [expr {[dict get $step_x $place] + 1.08 * $index}]
      set y 2.16
    }
    set x [expr {round($x / 0.054) * 0.054}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "%s fixed at %.3f %.3f" [$inst getName] $x $y]
    lappend anchored $inst
    dict incr slot $place
  }
}
if {$slot ne {lower 8 channel 2 lower_step1 3 lower_step2 3 channel_step1 2}} {
  error "expected 8 registers under tiles 0 to 3, 2 in channel 3 to 4 and 3, 3 and 2 at the steps before them, found $slot"
}

# Port registers of the join tracker
# Its registers of the beats of streams 0 to 3 and 7 share the port nets with the tiles'
# antenna pins, which leave the ports 50 ps for the port buffer and the wire. Left to the
# placer, they went east with the tracker and took the input of tile 0 109 ps past its
# budget at placement, so each is fixed in the port strip at its stream's pins. The
# throttle and skip registers of streams 0 to 3 gate the ports' tready and the tiles'
# tvalid and start flag, so they go beside the same pins, with the second sample of
# each stream's beat that picks the throttle.
foreach stream {0 1 2 3 7} {
  lassign [[$block findBTerm ant${stream}_tvalid] getFirstPinLocation] found pin_x pin_y
  if {!$found} { error "ant${stream}_tvalid has no pin" }
  set index 0
  set names [list lower_beat_q lower_beat_qq lower_start_q lower_throttle lower_skip]
  if {$stream == 7} { set names [list beat7_q start7_q] }
  foreach name $names {
    set bit $stream
    if {$stream == 7} { set bit {} }
    if {$bit eq {}} {
      set pattern [format {^u_join_tracker/%s(\$|$)} $name]
    } else {
      set pattern [format {^u_join_tracker/%s\\?\[%s\\?\]} $name $bit]
    }
    set matched {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} { lappend matched $inst }
    }
    if {[llength $matched] != 1} { error "expected one register for $name of stream $stream, found [llength $matched]" }
    set inst [lindex $matched 0]
    set x [expr {round(([ord::dbu_to_microns $pin_x] + 1.08 * $index) / 0.054) * 0.054}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 1.62]
    $inst setPlacementStatus FIRM
    puts [format "%s fixed at %.3f 1.620" [$inst getName] $x]
    lappend anchored $inst
    incr index
  }
}

# Gates of each stream's throttle
# The throttle register picks one of the three limit bits that the tracker computes
# in the east, by the stream's two beat samples beside the pins. Left to the placer, the
# gates of that choice and the inverter of the first sample went east with the limit
# bits, so that each sample crossed the strip and came back in one cycle: at placement
# on commit 5311155 the throttle of stream 0 missed by 317 ps and the second sample by
# 264 ps. The gates that feed only the throttle and the second sample, and the gates
# whose inputs are only the stream's registers in the port strip, go beside its pins,
# so that only the limit bits cross the strip.
proc signal_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}
proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return {}
}
proc is_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock] \
    && [llength [signal_inputs $inst]] > 0 && [signal_output $inst] ne "NULL"}
}
foreach stream {0 1 2 3} {
  lassign [[$block findBTerm ant${stream}_tvalid] getFirstPinLocation] found pin_x pin_y
  set strip {}
  foreach name {lower_beat_q lower_beat_qq lower_start_q lower_throttle lower_skip} {
    foreach candidate [$block getInsts] {
      if {[[$candidate getMaster] isSequential] && \
          [regexp [format {^u_join_tracker/%s\\?\[%s\\?\]\$} $name $stream] [$candidate getName]]} {
        dict set strip [$candidate getName] $candidate
      }
    }
  }
  if {[dict size $strip] != 5} { error "stream $stream: expected 5 port-strip registers, found [dict size $strip]" }
  set targets {}
  foreach name [dict keys $strip] {
    if {[regexp {lower_(throttle|beat_qq)\\?\[} $name]} { lappend targets [dict get $strip $name] }
  }
  set gates {}
  set changed 1
  while {$changed} {
    set changed 0
    # Gates whose every load is a target or a gate already taken
    foreach sink [concat $targets [dict values $gates]] {
      foreach net [signal_inputs $sink] {
        set driver [net_driver $net]
        if {$driver eq {} || ![is_gate $driver] || [dict exists $gates [$driver getName]]} continue
        set own 1
        foreach iterm [[signal_output $driver] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[lsearch -exact $targets $load] < 0 && ![dict exists $gates [$load getName]]} { set own 0; break }
        }
        if {$own} { dict set gates [$driver getName] $driver; set changed 1 }
      }
    }
    # Gates driven only by the stream's port-strip registers and gates already taken
    foreach source [concat [dict values $strip] [dict values $gates]] {
      set net [signal_output $source]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![is_gate $load] || [dict exists $gates [$load getName]]} continue
        set own 1
        foreach input [signal_inputs $load] {
          set driver [net_driver $input]
          if {$driver eq {} || (![dict exists $strip [$driver getName]] && ![dict exists $gates [$driver getName]])} {
            set own 0; break
          }
        }
        if {$own} { dict set gates [$load getName] $load; set changed 1 }
      }
    }
  }
  if {[dict size $gates] == 0} { error "stream $stream: no gate found between the throttle's inputs and its register" }
  set index 0
  foreach name [lsort [dict keys $gates]] {
    set inst [dict get $gates $name]
    set x [expr {round(([ord::dbu_to_microns $pin_x] + 0.54 * $index) / 0.054) * 0.054}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 2.7]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr index
  }
  puts "stream $stream: [dict size $gates] throttle gates fixed beside the pins: [lsort [dict keys $gates]]"
}

# Port buffers, then global placement with the macros fixed
# The top's own area counts the channels and the port strip, but the east region
# alone holds its cells at about 68%. At a uniform target of 0.6 the placer moved
# the whole output FIFO and half the BIST into the channels, 300 to 700 um from
# their SRAMs, so the target is 0.72 and cells get no padding. Routability mode is
# left off, because its estimate spreads every net that crosses the strip over the
# tiles' blocked layers and read 64% of the die's bins as overflowing.
# Timing-driven mode is left off too: each of its rounds took about 45 minutes here,
# spent rebuffering the clock and scan nets in its repair estimate, and the setup
# repair after placement closes within 82 ps without it.
buffer_ports
global_placement -density 0.72

# Legalization may move the fixed registers to the nearest free sites.
foreach inst $anchored { $inst setPlacementStatus PLACED }


# Scan chains
# The top's own flops form four chains on scan_in and scan_out 32 to 35: pclk's
# flops alone on chain 35, and clk's cut into three bands by x, each running east
# through the south half of its band and back west through the north half. A
# flop's clock is found by walking up through the clock gates to a port.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} { error "[$flop getName]: clock net [$net getName] has no driver" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { error "[$flop getName]: cannot trace the clock through [$driver getName]" }
    set net [$input getNet]
  }
}
set domains {clk {} pclk {}}
foreach flop $scan_flops {
  set root [clock_root $flop]
  if {![dict exists $domains $root]} { error "[$flop getName] is clocked from $root" }
  dict lappend domains $root $flop
}

proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc by_y {a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }
proc loop_order {flops} {
  set by_height [lsort -command by_y $flops]
  set half [expr {[llength $by_height] / 2}]
  return [concat \
    [lsort -command by_x [lrange $by_height 0 [expr {$half - 1}]]] \
    [lsort -decreasing -command by_x [lrange $by_height $half end]]]
}

set chains {}
set clk_flops [lsort -command by_x [dict get $domains clk]]
set band_size [expr {int(ceil([llength $clk_flops] / 3.0))}]
for {set band 0} {$band < 3} {incr band} {
  set first [expr {$band * $band_size}]
  dict set chains [expr {32 + $band}] [loop_order [lrange $clk_flops $first [expr {$first + $band_size - 1}]]]
}
dict set chains 35 [loop_order [dict get $domains pclk]]

dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties the ports low. Like the tiles' chains, each leaves through a gate
  # that holds it low outside scan, so no unknown value reaches it after reset. The
  # tie cells go once no port uses them.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm Y] connect $out_net
  $gate setLocation {*}[[lindex $order end] getLocation]
  $gate setPlacementStatus PLACED
  $port connect $out_net
  if {[llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chain $chain: [llength $order] flops"
}

# Scan output buffers
# buffer_ports passes over the scan outputs, which every mode holds constant, and
# sign-off wants a buffer at each port that switches. Each gets one at its port here,
# which legalization moves to the nearest free site.
set core [$block getCoreArea]
for {set bit 0} {$bit < 36} {incr bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set box [$port getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + 2000), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + 2000), [$core yMax] - 2000)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$port getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_out_buffer
}

write_db $::env(TOP_OUT)/global_place.odb
