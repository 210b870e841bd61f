set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDefUnits]
set passed 0
set failed 0

# misses listed in signoff/pending under targets-NAME stay open, not failed
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

proc judge {ok name text} {
  global passed failed pending
  set key targets-[lindex [split $name /] 0]
  if {$ok} {
    incr passed
    puts "pass  $name: $text"
  } elseif {[dict exists $pending $key]} {
    puts "OPEN  $name: $text (pending: [dict get $pending $key])"
  } else {
    incr failed
    puts "FAIL  $name: $text"
  }
}

# the first few offenders, if any
proc listing {label items} {
  if {[llength $items] == 0} {
    return ""
  }
  return "; $label: [lrange $items 0 9]"
}

proc um {value} {
  return [expr {double($value) / $::micron}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# area covered by a list of boxes, overlaps counted once
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$high <= $top} continue
      set covered [expr {$covered + $high - max($low, $top)}]
      set top $high
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

proc clip {box frame} {
  lassign $box x0 y0 x1 y1
  lassign $frame left bottom right top
  set x0 [expr {max($x0, $left)}]
  set y0 [expr {max($y0, $bottom)}]
  set x1 [expr {min($x1, $right)}]
  set y1 [expr {min($y1, $top)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# edge of a box that a pin shape touches
proc edge_of {shape frame} {
  lassign $shape x0 y0 x1 y1
  lassign $frame left bottom right top
  if {$x0 <= $left} {
    return west
  }
  if {$x1 >= $right} {
    return east
  }
  if {$y0 <= $bottom} {
    return south
  }
  if {$y1 >= $top} {
    return north
  }
  return inside
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match -nocase "*FILL*" [$master getName]]
    || [string match -nocase "*DECAP*" [$master getName]]
    || [string match -nocase "TAPCELL*" [$master getName]]}]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc inputs_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found [$iterm getNet]
    }
  }
  return $found
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# clock root of a register: a port, or the cell behind its clock pin past
# clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return "port [$driver getName]"
    } elseif {$kind ne "pin"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [lindex [inputs_of $inst] 0]
    } else {
      return [plain_name $inst]
    }
  }
  return "unresolved"
}

# nets that carry test_mode, from its port through buffers
proc test_mode_nets {block} {
  set bterm [$block findBTerm test_mode]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set nets [list [$bterm getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Each chain is traced backward from scan_out[b] to a scan input, through
# buffers and inverters, AND gates with test_mode and the tiles' own chains.
# The result holds, for each bit, the flops from input to output, the tile
# pins passed, the port reached and the fault that stopped the trace.
proc trace_chains {block} {
  set gating [test_mode_nets $block]
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set flops {}
    set tiles {}
    set reached ""
    set fault ""
    set seen [dict create]
    set net [$bterm getNet]
    while {$reached eq "" && $fault eq ""} {
      if {$net eq "NULL"} {
        set fault "open"
        break
      }
      if {[dict exists $seen $net]} {
        set fault "loop at [$net getName]"
        break
      }
      dict set seen $net 1
      lassign [driver_of $net] kind driver
      if {$kind eq "port"} {
        set reached [$driver getName]
        break
      } elseif {$kind ne "pin"} {
        set fault "undriven net [$net getName]"
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      set pin [[$driver getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "QN"} {
        lappend flops $inst
        set net [[$inst findITerm SI] getNet]
      } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
        lappend tiles [list $inst $index]
        set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      } elseif {[is_buffer $inst]} {
        set net [lindex [inputs_of $inst] 0]
      } elseif {[string match AND2* [$master getName]] && [llength [inputs_of $inst]] == 2} {
        lassign [inputs_of $inst] a b
        if {$a in $gating} {
          set net $b
        } elseif {$b in $gating} {
          set net $a
        } else {
          set fault "reaches [$inst getName]/$pin"
        }
      } else {
        set fault "reaches [$inst getName]/$pin"
      }
    }
    dict set chains $bit [list [lreverse $flops] [lreverse $tiles] $reached $fault]
  }
  return $chains
}

set targets [dict create \
  ufd_tile {utilization 54 aspect 2.0 signal_layer M6 supply_layer M6} \
  ufd_pool {utilization 52 keepout 60 channel 10 signal_layer M7 supply_layer M9}]
set target [dict get $targets $level]

# die and core
set die_box [box_of [$block getDieArea]]
set core_box [box_of [$block getCoreArea]]
lassign $die_box die_left die_bottom die_right die_top
set width [um [expr {$die_right - $die_left}]]
set height [um [expr {$die_top - $die_bottom}]]
puts [format "die %.2f x %.2f um" $width $height]

# instances by kind
set cell_area 0.0
set macro_area 0.0
set macros {}
set tiles {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq "ufd_tile"} {
    lappend tiles $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[is_scan_flop $master]} {
      incr scan_flops
    }
  }
}

# hard blockages
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [box_of [$blockage getBBox]]
  }
}

# utilization
# The top counts its own cells and memories over the core less the tile
# outlines and the hard blockages of the channels and the keep-out.
set excluded {}
foreach box [concat $blocked [lmap tile $tiles {box_of [$tile getBBox]}]] {
  set inside [clip $box $core_box]
  if {$inside ne {}} {
    lappend excluded $inside
  }
}
set free [expr {[union_area [list $core_box]] - [union_area $excluded]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
set tolerance 2.0
set wanted [dict get $target utilization]
judge [expr {abs($utilization - $wanted) <= $tolerance}] utilization \
  [format "%.1f%% of %.0f um2 (target %g +- %g)" $utilization [expr {$free / $micron / $micron}] $wanted $tolerance]

# outline
if {[dict exists $target aspect]} {
  set aspect [expr {$height / $width}]
  set wanted [dict get $target aspect]
  judge [expr {abs($aspect - $wanted) <= 0.02 * $wanted}] aspect \
    [format "height over width %.3f (target %g, portrait)" $aspect $wanted]
}

# pin sides
set sides [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend edges [edge_of [box_of $shape] $die_box]
    }
  }
  dict set sides [$bterm getName] [lsort -unique $edges]
}
if {$level eq "ufd_tile"} {
  set wrong {}
  dict for {name edges} $sides {
    if {$edges ne "east"} {
      lappend wrong "$name ($edges)"
    }
  }
  judge [expr {[dict size $sides] > 0 && [llength $wrong] == 0}] pin_side \
    "[dict size $sides] pins, all on the east edge, which faces the spine in the west column[listing off $wrong]"
} else {
  set wrong {}
  dict for {name edges} $sides {
    set wanted [expr {[regexp {^(core_clk|core_rst_n|syn_|frm_)} $name] ? "west" : "south"}]
    if {$edges ne $wanted} {
      lappend wrong "$name ($edges)"
    }
  }
  judge [expr {[dict size $sides] > 0 && [llength $wrong] == 0}] pin_side \
    "[dict size $sides] pins, ingress, frame port, core clock and reset west, AHB-Lite and test south[listing off $wrong]"
}

# keep-out
if {[dict exists $target keepout]} {
  set side [expr {[dict get $target keepout] * $micron}]
  set corner [list [expr {$die_right - $side}] [expr {$die_top - $side}] $die_right $die_top]
  set covered [union_area [lmap box $blocked {set box [clip $box $corner]; if {$box eq {}} continue; set box}]]
  judge [expr {$covered >= double($side) * $side}] keepout_placement \
    [format "hard placement blockage over %.0f%% of the %g um square at the northeast corner" \
      [expr {100.0 * $covered / $side / $side}] [dict get $target keepout]]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[clip [box_of $box] $corner] eq $corner} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  judge [expr {[llength $missing] == 0}] keepout_routing "routing obstructions over the square on M1 to M7[listing missing $missing]"
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [clip [box_of [$inst getBBox]] $corner] ne {}} {
      lappend intruders [$inst getName]
    }
  }
  judge [expr {[llength $intruders] == 0}] keepout_cells "no instance in the square[listing inside $intruders]"
}

# tiles
if {$level eq "ufd_pool"} {
  set columns {}
  set wrong {}
  foreach tile $tiles {
    regexp {(\d+)$} [$tile getName] -> index
    set wanted [expr {$index < 4 ? "R0" : "MY"}]
    if {[$tile getOrient] ne $wanted || ![$tile isFixed]} {
      lappend wrong "[$tile getName] [$tile getOrient] [$tile getPlacementStatus]"
    }
    dict lappend columns [expr {$index < 4}] [list $index {*}[box_of [$tile getBBox]]]
  }
  judge [expr {[llength $tiles] == 8 && [llength $wrong] == 0}] tile_orientation \
    "[llength $tiles] tiles, west column R0 with pins east, east column MY with pins west, all fixed[listing off $wrong]"
  set gaps {}
  set order_ok 1
  dict for {west column} $columns {
    set column [lsort -integer -index 0 $column]
    for {set i 1} {$i < [llength $column]} {incr i} {
      set below [lindex $column $i-1]
      set above [lindex $column $i]
      lappend gaps [expr {[lindex $above 2] - [lindex $below 4]}]
      if {[lindex $above 2] <= [lindex $below 2]} {
        set order_ok 0
      }
    }
  }
  set widest [expr {[llength $gaps] ? [um [tcl::mathfunc::max {*}$gaps]] : 0}]
  judge [expr {$order_ok && [llength $gaps] && $widest <= [dict get $target channel]}] tile_columns \
    [format "tiles numbered south to north, widest gap between tiles %.2f um (at most %g)" $widest [dict get $target channel]]
  set wide {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set narrow [um [expr {min($x1 - $x0, $y1 - $y0)}]]
    if {$narrow > [dict get $target channel] && [clip $box $corner] ne $box} {
      lappend wide [format "%.1f um" $narrow]
    }
  }
  judge [expr {[llength $wide] == 0}] channels "hard blockages other than the keep-out at most [dict get $target channel] um wide[listing wider $wide]"
}

# memories at the floorplan
# Every memory stands unrotated with its pins on its west edge. The ring and
# frame memories form one row at the south edge, below the west tile column,
# and the context memories one column in the spine, centred on the die height.
if {$stage eq "floorplan" && $level eq "ufd_pool"} {
  set west_column [lmap tile $tiles {expr {[$tile getOrient] eq "R0" ? [box_of [$tile getBBox]] : [continue]}}]
  set east_column [lmap tile $tiles {expr {[$tile getOrient] eq "MY" ? [box_of [$tile getBBox]] : [continue]}}]
  set spine_left [tcl::mathfunc::max {*}[lmap box $west_column {lindex $box 2}]]
  set spine_right [tcl::mathfunc::min {*}[lmap box $east_column {lindex $box 0}]]
  set pocket_top [tcl::mathfunc::min {*}[lmap box $west_column {lindex $box 1}]]
  set row_bottoms {}
  set column_lefts {}
  set column_boxes {}
  foreach macro $macros {
    set frame [box_of [$macro getBBox]]
    lassign $frame x0 y0 x1 y1
    set edges {}
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lappend edges [edge_of [box_of [$iterm getBBox]] $frame]
    }
    set edges [lsort -unique $edges]
    set master [[$macro getMaster] getName]
    set faults {}
    if {[$macro getOrient] ne "R0"} {
      lappend faults "orientation [$macro getOrient]"
    }
    if {$edges ne "west"} {
      lappend faults "pins on the [join $edges {, }] edge"
    }
    if {![$macro isFixed]} {
      lappend faults [$macro getPlacementStatus]
    }
    if {$master eq "fakeram_256x128"} {
      lappend column_lefts $x0
      lappend column_boxes $frame
      if {$x0 < $spine_left || $x1 > $spine_right} {
        lappend faults "outside the spine"
      }
    } else {
      lappend row_bottoms $y0
      if {$y1 > $pocket_top || abs([um [expr {$y0 - [lindex $core_box 1]}]]) > 5.0} {
        lappend faults "outside the south row below the west column"
      }
    }
    judge [expr {[llength $faults] == 0}] macro_floorplan/[$macro getName] \
      [format "%s %s at (%.2f, %.2f) um, pins on the %s edge%s" $master [$macro getOrient] [um $x0] [um $y0] \
        [join $edges {, }] [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
  }
  set column_bottom [tcl::mathfunc::min {*}[lmap box $column_boxes {lindex $box 1}]]
  set column_top [tcl::mathfunc::max {*}[lmap box $column_boxes {lindex $box 3}]]
  set offset [um [expr {($column_bottom + $column_top) / 2.0 - ($die_bottom + $die_top) / 2.0}]]
  judge [expr {[llength $column_lefts] == 4 && [llength [lsort -unique $column_lefts]] == 1 && abs($offset) <= 2.0}] \
    macro_floorplan/contexts [format "%d context memories in %d column, centre %.2f um from the die's centre height (at most 2)" \
      [llength $column_lefts] [llength [lsort -unique $column_lefts]] $offset]
  judge [expr {[llength $row_bottoms] == 3 && [llength [lsort -unique $row_bottoms]] == 1}] \
    macro_floorplan/rings [format "%d ring and frame memories in %d row" [llength $row_bottoms] [llength [lsort -unique $row_bottoms]]]
}

# memories after placement
# A memory's pins face the cells that it serves: the centre of its signal
# nets' other cells lies beyond the edge that holds its pins. Clock nets are
# left out, since before the tree the clock pin shares one net with thousands
# of registers across the die.
foreach macro $macros {
  if {$stage eq "floorplan"} continue
  set frame [box_of [$macro getBBox]]
  set edges {}
  set xs {}
  set ys {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    lappend edges [edge_of [box_of [$iterm getBBox]] $frame]
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set edges [lsort -unique $edges]
  set name [$macro getName]
  if {[llength $xs] == 0} {
    judge 0 macro_side/$name "no placed cell on its nets, so its side can't be judged"
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  lassign $frame x0 y0 x1 y1
  set facing 0
  switch -- $edges {
    west { set facing [expr {$x < $x0}] }
    east { set facing [expr {$x > $x1}] }
    south { set facing [expr {$y < $y0}] }
    north { set facing [expr {$y > $y1}] }
  }
  judge [expr {[llength $edges] == 1 && $facing && [$macro isFixed]}] macro_side/$name \
    [format "%s, pins on the %s edge, its cells centred at (%.1f, %.1f) um" [$macro getOrient] $edges [um $x] [um $y]]
}

# layers
set limit_signal [[$tech findLayer [dict get $target signal_layer]] getRoutingLevel]
set limit_supply [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply : $limit_signal}]
      if {[$layer getRoutingLevel] > $limit} {
        lappend high "[$bterm getName] [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {![$shape isVia] && [$layer getRoutingLevel] > $limit_supply} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
set high [lsort -unique $high]
judge [expr {[llength $high] == 0}] layers \
  "pins and supply wires within [dict get $target signal_layer] for signals and [dict get $target supply_layer] for supplies[listing above $high]"
set routed [$block getMaxRoutingLayer]
set routed_name [expr {$routed > 0 ? [[$tech findRoutingLayer $routed] getName] : "unset"}]
judge [expr {$routed == $limit_signal}] routing_setting \
  "the flow routes signals up to $routed_name (target [dict get $target signal_layer])"

# scan chains
# Every flop of the level is on exactly one chain, except those with an
# asynchronous set or clear, which have no scan twin. The tile's chains are
# read from its own database and join the pool-wide length and balance.
set flops {}
set excluded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]]} continue
  if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    incr excluded
  } else {
    lappend flops $inst
  }
}
if {$stage eq "floorplan"} {
  puts "note  chains: $scan_flops of [llength $flops] flops are scan flops, stitched after global placement, so the placed database is judged"
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

set chains [trace_chains $block]
set faults {}
set own {}
set through {}
set count [dict create]
dict for {bit chain} $chains {
  lassign $chain members tiles reached fault
  if {$fault eq "" && $reached ne "scan_in\[$bit\]"} {
    set fault "reaches [expr {$reached eq "" ? "nothing" : $reached}]"
  }
  if {$fault eq "" && [llength $tiles] && [llength $members]} {
    set fault "holds the top's flops and a tile's chain"
  }
  if {$fault ne ""} {
    lappend faults "scan_out\[$bit\] $fault"
    continue
  }
  if {[llength $tiles]} {
    dict set through $bit $tiles
  } else {
    dict set own $bit $members
  }
  foreach inst $members {
    dict incr count $inst
  }
}
set missing {}
set repeated {}
foreach inst $flops {
  if {![dict exists $count $inst]} {
    lappend missing [$inst getName]
  } elseif {[dict get $count $inst] > 1} {
    lappend repeated [$inst getName]
  }
}
set on_chains [dict size $count]
judge [expr {[dict size $chains] > 0 && [dict size $own] > 0 && [llength $faults] == 0 && [llength $missing] == 0 && [llength $repeated] == 0}] chains_stitched \
  "[llength $flops] flops, $on_chains of them on [dict size $own] chains, $excluded with an asynchronous clear left out, [dict size $chains] scan outputs traced[listing broken $faults][listing {on no chain} $missing][listing {on two chains} $repeated]"

# tile chains at the top
if {$level eq "ufd_pool"} {
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $::env(TILE_ODB)
  set tile_block [[$tile_db getChip] getBlock]
  set tile_chains [trace_chains $tile_block]
  set tile_lengths {}
  set tile_faults {}
  dict for {bit chain} $tile_chains {
    lassign $chain members tiles reached fault
    if {$fault ne "" || $reached ne "scan_in\[$bit\]" || [llength $members] == 0} {
      lappend tile_faults "scan_out\[$bit\]"
    }
    lappend tile_lengths [llength $members]
  }
  set width [dict size $tile_chains]
  set wrong {}
  dict for {bit tiles} $through {
    lassign [lindex $tiles 0] inst index
    regexp {(\d+)$} [$inst getName] -> number
    if {[llength $tiles] != 1 || $number * $width + $index != $bit} {
      lappend wrong "scan_in\[$bit\]"
    }
  }
  judge [expr {$width > 0 && [llength $tile_faults] == 0 && [llength $wrong] == 0 && [dict size $through] == 8 * $width}] tile_chains \
    "[dict size $through] bits pass one tile each, tile k chain i at bit $width k + i; the tile's own $width chains hold [lsort -integer -unique $tile_lengths] flops[listing broken $tile_faults][listing misplaced $wrong]"
  set pool_lengths {}
  dict for {bit members} $own {
    lappend pool_lengths [llength $members]
  }
  lappend pool_lengths {*}$tile_lengths
} else {
  set pool_lengths {}
  dict for {bit members} $own {
    lappend pool_lengths [llength $members]
  }
}

# length and balance
if {[llength $pool_lengths]} {
  set longest [tcl::mathfunc::max {*}$pool_lengths]
  set shortest [tcl::mathfunc::min {*}$pool_lengths]
} else {
  set longest 0
  set shortest 0
}
judge [expr {$longest > 0 && $longest <= 350 && $shortest >= 0.95 * $longest}] chain_length \
  "[llength $pool_lengths] chains of $shortest to $longest flops across the pool (at most 350, within 5%)"

# clocks
# Tile chains shift on the tile's clock pin. The top's chains shift on the
# top's and the fabric's clock muxes, both on shift_ph0, and change between
# them at most once. A tile pair's chains pass tiles on its own clock mux.
set mux u_test_control.g_core_mux
if {$level eq "ufd_tile"} {
  set allowed [list "port clk"]
} else {
  set allowed [list "$mux\[0\].u_mux.u_output" u_test_control.u_fabric_mux.u_output]
}
set wrong {}
set changes 0
dict for {bit members} $own {
  set previous ""
  set turns 0
  foreach inst $members {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni $allowed} {
      lappend wrong "[$inst getName] ($root)"
    }
    if {$previous ne "" && $root ne $previous} {
      incr turns
    }
    set previous $root
  }
  if {$turns > 1} {
    lappend wrong "scan_out\[$bit\] changes clock $turns times"
  }
  incr changes $turns
}
dict for {bit tiles} $through {
  lassign [lindex $tiles 0] inst index
  regexp {(\d+)$} [$inst getName] -> number
  set root [clock_root [$inst findITerm clk]]
  if {$root ne "$mux\[[expr {$number % 4 + 1}]\].u_mux.u_output"} {
    lappend wrong "[$inst getName] ($root)"
  }
}
judge [expr {[dict size $own] > 0 && [llength $wrong] == 0}] chain_clock \
  "own chains on [join $allowed { and }], $changes clock changes[expr {$level eq "ufd_pool" ? ", tile pair k on $mux\[k+1\]" : ""}][listing off $wrong]"

# synchronizers
# A synchronizer's first stage must never end a chain. It is followed by its
# own second stage, so that its output reaches no other register.
set wrong {}
set stages 0
dict for {bit members} $own {
  foreach inst $members next [lrange $members 1 end] {
    if {![string match *_sync.stage1* [$inst getName]]} continue
    incr stages
    if {$next eq ""} {
      lappend wrong "[$inst getName] ends scan_out\[$bit\]"
      continue
    }
    set net [[$next findITerm D] getNet]
    lassign [driver_of $net] kind driver
    if {$kind eq "pin" && [is_buffer [$driver getInst]]} {
      set net [lindex [inputs_of [$driver getInst]] 0]
    }
    if {$net ne [[$inst findITerm QN] getNet]} {
      lappend wrong "[$inst getName] followed by [$next getName]"
    }
  }
}
judge [expr {[dict size $own] > 0 && [llength $wrong] == 0}] chain_ends \
  "$stages synchronizer first stages on chains, each followed by its second stage, none at a chain's end[listing wrong $wrong]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
