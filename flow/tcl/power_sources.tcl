read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc cut_layer {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    return ""
  }
  return [[[$via getViaParams] getCutLayer] getName]
}

proc write_sources {path header points} {
  set handle [open $path w]
  puts $handle $header
  puts $handle "\[power.sources\]"
  dict for {net list} $points {
    puts $handle "$net = \["
    puts $handle [join [lmap point $list {format "  \[\"%s\", %s, %s\]" {*}$point}] ",\n"]
    puts $handle "\]"
  }
  close $handle
}

# top: a point on each pad finger over each V8 array under it
set top_points [dict create]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set pads [lmap bpin [$bterm getBPins] {lindex [$bpin getBoxes] 0}]
  set arrays {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [cut_layer $sbox] eq "V8"} {
        lappend arrays $sbox
      }
    }
  }
  foreach pad $pads {
    set centre_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    foreach array $arrays {
      if {[$array xMin] < [$pad xMin] || [$array xMax] > [$pad xMax]
          || [$array yMin] < [$pad yMin] || [$array yMax] > [$pad yMax]} continue
      set y [expr {([$array yMin] + [$array yMax]) / 2}]
      dict lappend top_points $net_name [list M9 [um $centre_x] [um $y]]
    }
  }
}
write_sources signoff/ufd_pool.sources.toml \
  "# Bump pad fingers of the top, one point over each V8 array under a finger.\n# Written by flow/tcl/power_sources.tcl from the top's floorplan (make power-sources)." \
  $top_points

# tile: the V6 arrays where the top's M7 straps land on u_tile_0's M6 pins,
# in the tile's own coordinates
set tile [$block findInst u_tile_0]
set box [$tile getBBox]
set mirror_x [expr {[$tile getOrient] in {MY R180}}]
set mirror_y [expr {[$tile getOrient] in {MX R180}}]
set tile_points [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [cut_layer $sbox] ne "V6"} continue
      lassign [$sbox getViaXY] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set x [expr {$mirror_x ? [$box xMax] - $x : $x - [$box xMin]}]
      set y [expr {$mirror_y ? [$box yMax] - $y : $y - [$box yMin]}]
      dict lappend tile_points $net_name [list M6 [um $x] [um $y]]
    }
  }
}
write_sources signoff/ufd_tile.sources.toml \
  "# Landings of the top's M7 straps on the M6 pins of u_tile_0, in the tile's coordinates.\n# Written by flow/tcl/power_sources.tcl from the top's floorplan (make power-sources)." \
  $tile_points

foreach {level points} [list ufd_pool $top_points ufd_tile $tile_points] {
  foreach net_name {VDD VSS} {
    if {![dict exists $points $net_name]} {
      puts "power sources: $level has no $net_name source"
      exit 1
    }
    puts "power sources: $level $net_name [llength [dict get $points $net_name]] points"
  }
}
