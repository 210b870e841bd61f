set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

proc via_cut_layer {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return ""
}

proc via_layers {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc count_vias {block} {
  set count [dict create V7 0 V8 0]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          dict incr count [via_cut_layer $sbox]
        }
      }
    }
  }
  return $count
}

# old M8 straps and their vias
set removed_straps 0
set removed_vias [dict create V7 0 V8 0]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {"M8" ni [via_layers $sbox]} {
          continue
        }
        dict incr removed_vias [via_cut_layer $sbox]
      } elseif {[$sbox getTechLayer] ne $m8} {
        continue
      } else {
        incr removed_straps
      }
      odb::dbSBox_destroy $sbox
    }
  }
}
if {$removed_straps == 0} {
  error "grid_eco: no M8 straps of VDD or VSS to replace"
}

# A special wire left without shapes is written to the DEF as a bare ROUTED
# keyword, which the GDS stream cannot read.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
    }
  }
}

# strap positions
# The bump origin and the M8 offset follow the floorplan exactly. Like
# pdngen, the ground strap is centred on the offset, the power strap one
# width and spacing above it, and a strap is kept while its centre lies in
# the core.
set die [$block getDieArea]
set core_box [$block getCoreArea]
set bump_pitch 50.0
set pad 18.0
set rows [expr {int(([$die dy] / double($dbu) - $pad) / $bump_pitch) + 1}]
set bump_y [expr {round(([$die dy] / double($dbu) - ($rows - 1) * $bump_pitch) / 2 / 0.08) * 0.08}]
set core_y [expr {[$core_box yMin] / double($dbu)}]
set width 2.0
set spacing 1.2
set pitch 6.4
set m8_offset [expr {fmod($bump_y - 7.5 - $core_y, $pitch)}]
set half_width [expr {round($width * $dbu / 2)}]

# straps
# Each strap spans the outermost M7 straps and M9 straps of its net that it
# crosses, as pdngen trims it in the floorplan. The pads are left out of the
# span, since the floorplan drops them onto the trimmed straps. A strap that
# crosses neither has no landing and is left out.
set added_straps 0
set floating_straps 0
set start [expr {[$core_box yMin] + round($m8_offset * $dbu)}]
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set landings {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {($layer eq $m7 && [$sbox getDY] > [$sbox getDX])
          || ($layer eq $m9 && [$sbox getDY] > round($pad * $dbu))} {
        lappend landings [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  for {set center $start} {$center <= [$core_box yMax]} {incr center [expr {round($pitch * $dbu)}]} {
    set bottom [expr {$center - $half_width}]
    set top [expr {$center + $half_width}]
    set left ""
    set right ""
    foreach landing $landings {
      lassign $landing x0 y0 x1 y1
      if {$y1 <= $bottom || $y0 >= $top} {
        continue
      }
      set left [expr {$left eq "" ? $x0 : min($left, $x0)}]
      set right [expr {$right eq "" ? $x1 : max($right, $x1)}]
    }
    if {$left eq ""} {
      incr floating_straps
      continue
    }
    odb::dbSBox_create $swire $m8 $left $bottom $right $top STRIPE
    incr added_straps
  }
  incr start [expr {round(($width + $spacing) * $dbu)}]
}

# vias
# The new straps join the existing grid with the floorplan's via rules.
set vias_before [count_vias $block]
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {M7 M8}
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch 0.114
pdngen
set vias_after [count_vias $block]

# strap widths
set wrong 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m8
          && min([$sbox getDX], [$sbox getDY]) != round($width * $dbu)} {
        incr wrong
      }
    }
  }
}

puts [format "grid_eco: removed %d M8 straps, %d V7 and %d V8 vias; added %d M8 straps (%d without a landing left out), %d V7 and %d V8 vias" \
  $removed_straps [dict get $removed_vias V7] [dict get $removed_vias V8] $added_straps $floating_straps \
  [expr {[dict get $vias_after V7] - [dict get $vias_before V7]}] \
  [expr {[dict get $vias_after V8] - [dict get $vias_before V8]}]]
if {$wrong > 0} {
  error "grid_eco: $wrong M8 shapes of VDD or VSS are not $width um wide"
}
