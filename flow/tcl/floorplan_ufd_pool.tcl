source flow/tcl/load.tcl

read_verilog $build/synth.v
link_design ufd_pool

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]


# blocks by master
set tiles [instances_of_master $block ufd_tile]
set rings [instances_of_master $block fakeram_256x64]
set contexts [instances_of_master $block fakeram_256x128]
set frames [instances_of_master $block fakeregfile_64x64]
set srams [concat $rings $contexts $frames]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# outline
# The outline is the one fixed at RTL freeze (derived in the floorplan section
# of the design plan), so that a cell change moves utilization and not the
# die. The die height holds the two tile columns, offset by the 70 um
# pockets, and the spine takes the width between the channels.
set margin 1.08
set die_width 184.896
set die_height 530.28
set pocket 70.0
# cut_rows snaps a cut outward to whole 0.054 um sites, so the channel is
# the widest whole number of sites within 10 um.
set channel 9.99
set row 0.27
set tile_pitch [expr {ceil(($tile_height + 2.0) / $row) * $row}]
set pocket_rows [expr {round(($pocket - $margin) / $row)}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set spine [expr {$core_width - 2 * $tile_width - 2 * $channel}]
source flow/tcl/scan_cells.tcl
set cell_area [expr {([master_area [logic_cells $block]] + [scan_growth $block]) * 1.01}]
set sram_area [master_area $srams]
set column_height [expr {3 * $tile_pitch + $tile_height}]
set fixed_area [expr {8 * $tile_width * $tile_height \
  + 2 * $channel * $column_height \
  + 2 * 3 * ($tile_pitch - $tile_height) * $tile_width \
  + 60.0 * 60.0}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, cells %.0f um2, memories %.0f um2" \
  $die_width $die_height $spine $cell_area $sram_area]

# tiles
# West tiles 0-3 stand south to north from the pocket with their pins east.
# East tiles 4-7 are mirrored so that their pins face west, and their column
# ends one pocket below the north edge.
set west_x $margin
set east_x [expr {$die_width - $margin - $tile_width}]
set west_y [expr {$margin + $pocket_rows * $row}]
foreach tile $tiles {
  set index [regsub {.*_} [$tile getName] {}]
  if {$index < 4} {
    place_macro -macro_name [$tile getName] -orientation R0 \
      -location [list $west_x [expr {$west_y + $index * $tile_pitch}]]
  } else {
    place_macro -macro_name [$tile getName] -orientation MY \
      -location [list $east_x [expr {$margin + ($index - 4) * $tile_pitch}]]
  }
}

# channels, routing only
# Rows are cut one channel beside each tile and 2 um above and below it
# before the memories are placed, so the channels and the gaps between tiles
# get no rows, taps or cells.
cut_rows -halo_width_x $channel -halo_width_y 2

# The channel on the spine side of each tile and the gaps above and below it
# carry hard placement blockages as well, so that they stay routing only.
set core_box [$block getCoreArea]
set channel_dbu [expr {round($channel * $dbu)}]
set gap_dbu [expr {round(2.0 * $dbu)}]
foreach tile $tiles {
  set box [$tile getBBox]
  set y0 [expr {max([$box yMin] - $gap_dbu, [$core_box yMin])}]
  set y1 [expr {min([$box yMax] + $gap_dbu, [$core_box yMax])}]
  if {[$tile getOrient] eq "R0"} {
    odb::dbBlockage_create $block [$box xMax] $y0 [expr {[$box xMax] + $channel_dbu}] $y1
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $channel_dbu}] $y0 [$box xMin] $y1
  }
  if {$y0 < [$box yMin]} {
    odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] [$box yMin]
  }
  if {$y1 > [$box yMax]} {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $y1
  }
}

# memories
# The ring and frame memories stand in a row along the south edge of the
# pocket, pins west, each with a 12 um column of logic in front of its pins.
# The context memories form a column in the middle of the spine with their
# pins toward the dispatcher on the spine's west side.
set x [expr {$margin + 12.0}]
foreach sram [concat $rings $frames] {
  place_macro -macro_name [$sram getName] -orientation R0 -location [list $x [expr {$margin + 2.0}]]
  set master [$sram getMaster]
  set x [expr {$x + [$master getWidth] / double($dbu) + 12.0}]
}
set context_master [[lindex $contexts 0] getMaster]
set context_width [expr {[$context_master getWidth] / double($dbu)}]
set context_pitch [expr {[$context_master getHeight] / double($dbu) + 2.0}]
set spine_x [expr {$margin + $tile_width + $channel}]
set x [expr {$spine_x + ($spine - $context_width) / 2}]
set y [expr {($die_height - 4 * $context_pitch) / 2}]
foreach context $contexts {
  place_macro -macro_name [$context getName] -orientation R0 -location [list $x $y]
  set y [expr {$y + $context_pitch}]
}

# keep-out for the process and voltage monitor
set keepout [list [expr {$die_width - 60.0}] [expr {$die_height - 60.0}] $die_width $die_height]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# A placement blockage does not cut rows, so the rows under the keep-out are
# shortened to end at its west side, or taps would land in it. The row just
# below it is shortened too, because pdngen leaves out the part of its top
# rail that runs beside the M1 obstruction, which left its taps unpowered.
set keepout_x [expr {round(($die_width - 60.0) * $dbu)}]
set keepout_y [expr {round(($die_height - 60.0) * $dbu)}]
set row_height [expr {round($row * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $row_height <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  set sites [expr {($keepout_x - $x) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
set tap_area [master_area [instances_of_type $block CORE_WELLTAP]]
set core_area [expr {($die_width - 2 * $margin) * $core_height}]
puts [format "floorplan: utilization %.1f%% of the free area" \
  [expr {100 * ($cell_area / 1.01 + $tap_area + $sram_area) / ($core_area - $fixed_area)}]]

# ties
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# pins
# Ingress, frame port, clock and reset use the west edge of the pocket.
# AHB-Lite and the test pins use the south edge west of the east column.
set pocket_top [expr {$west_y - 2.0}]
set south_end [expr {$east_x - $channel}]
set_io_pin_constraint -region left:$margin-$pocket_top \
  -pin_names [get_ports {syn_* frm_* core_clk core_rst_n}]
set_io_pin_constraint -region bottom:$margin-$south_end \
  -pin_names [get_ports {ahb_* test_mode scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# bump array
# Bumps stand on a 50 um array centred on the die, VDD and VSS in a
# checkerboard, and a bump whose pad would reach over the keep-out is left
# out. The origin is rounded to the 0.08 um track grid of M8 and M9, and the
# straps below are laid out from it.
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lassign [list [$box xMin] [$box yMin]] keepout_left keepout_bottom
  }
}
set bump_pitch 50.0
set pad 18.0
set columns [expr {int(([$die dx] / double($dbu) - $pad) / $bump_pitch) + 1}]
set rows [expr {int(([$die dy] / double($dbu) - $pad) / $bump_pitch) + 1}]
set bump_x [expr {round(([$die dx] / double($dbu) - ($columns - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
set bump_y [expr {round(([$die dy] / double($dbu) - ($rows - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
set bumps {}
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$bump_x + $column * $bump_pitch}]
    set y [expr {$bump_y + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set box [lmap value [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] \
      [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]] {expr {round($value * $dbu)}}]
    if {[lindex $box 2] > $keepout_left && [lindex $box 3] > $keepout_bottom} {
      incr dropped
      continue
    }
    lappend bumps [list $net {*}$box]
  }
}
puts [format "floorplan: %d bumps on a %g um array from (%.2f, %.2f), %d left out over the keep-out" \
  [llength $bumps] $bump_pitch $bump_x $bump_y $dropped]

# power grid
# M7 straps run over the tiles and join their M6 pins. M8 straps alternate
# VDD and VSS every 5 um, placed so that each pad covers two of its own net.
# M9 holds the pads and three pairs of 2 um straps between bump columns,
# since the deck allows no M9 wider than 2 um.
# The cut pitches keep pdngen's via arrays inside the deck's V6 and V8 spacing.
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]
set m8_offset [expr {fmod($bump_y - 7.5 - $core_y, 10.0)}]
set m9_offset [expr {$bump_x + $bump_pitch / 2 - 8.5 - $core_x}]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m8_offset
foreach pair {0 6 12} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $bump_pitch -offset [expr {$m9_offset + $pair}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name tiles -macro -cells ufd_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} \
  -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

# pads
# Each pad is drawn on M9 as six 2 um fingers 1.2 um apart, each a pin of
# its net, because the deck allows no wider M9. A second pdngen pass over
# the existing shapes drops V8 arrays onto the M8 straps of that net.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bump $bumps {
    lassign $bump bump_net x0 y0 x1 y1
    if {$bump_net ne $net_name} continue
    for {set finger 0} {$finger < 6} {incr finger} {
      set left [expr {$x0 + round($finger * 3.2 * $dbu)}]
      set right [expr {$left + round(2.0 * $dbu)}]
      odb::dbSBox_create $swire $m9 $left $y0 $right $y1 STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 $left $y0 $right $y1
      $bpin setPlacementStatus FIRM
    }
  }
}
pdngen -reset
define_pdn_grid -name pads -existing
add_pdn_connect -grid pads -layers {M8 M9} -cut_pitch 0.114
pdngen

# routing layers, stored for the later stages and the target check
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $build/floorplan.odb
