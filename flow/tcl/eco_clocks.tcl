# clock edits of the top's ECO, timed on the extracted wires of the routed top
#
# 1. The links' down-spine clock gates
# Each link's down-spine gate sits high in the register tree, so that its
# gated registers, about 110 ps further down, arrive with the others. Its
# enable, decided from the loader's release through the send decision, then
# has that much less of the cycle: on the routed top it missed setup by up
# to 115 ps at SS in func and capture (55 endpoints, run
# 2026-12-24-ufd_pool-route). The gate's clock pin gets a chain of buffers
# next to it until its enable meets setup with a margin. The chain delays the
# 64 gated registers by as much: their capture gains it (setup at their D
# inputs had 13 to 67 ps at SS), their launch into the tile loses nothing that
# matters (770 ps of setup to spare), and hold into them at FF (27 to 87 ps)
# is left to the hold repair that follows.
#
# 2. Clock pins that the tree left far from their leaf or late at a port
# A register clock pin whose slew at SS is over 55 ps (sign-off allows 60 ps
# at TT, which read 60.13 ps on such a pin, 65 ps at SS), and a port
# register whose arrival is over 40 ps from the mean of the port registers
# (sign-off allows 58.8 ps at each corner), are moved to the nearest leaf
# net of the same tree whose registers arrive when this one should: at its
# present arrival for the first, at the mean for the second.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc eco_slack {iterm kind} {
  set value [get_property [eco_pin $iterm] slack_$kind]
  return [expr {[string is double -strict $value] ? $value : 1e9}]
}

proc eco_arrival {iterm} {
  return [get_property [eco_pin $iterm] arrival_max_rise]
}

# 1. delay chains on the down-spine gates' clock pins
# The global route stage sets larger targets, for the wires that it only
# estimates (its clock edits step).
set enable_target [expr {[info exists ::eco_enable_target] ? $::eco_enable_target : 20.0}]
set slew_limit [expr {[info exists ::eco_slew_limit] ? $::eco_slew_limit : 55.0}]
set port_offset_limit [expr {[info exists ::eco_port_offset] ? $::eco_port_offset : 40.0}]
set chain_limit 12
# The chain delays the gate's 64 registers as well, and they shift on
# shift_ph0 with the rest of the top and tiles 0 and 4, whose arrivals must
# stay within 100 ps. Chains of up to 8 buffers put them 75 to 155 ps behind
# the top's other registers at SS (run 2026-12-25-ufd_pool-route), so the
# global route stage caps the chain's delay at the gate's clock pin.
set chain_window [expr {[info exists ::eco_chain_window] ? $::eco_chain_window : 1e9}]
set chain_cells 0
for {set k 0} {$k < 8} {incr k} {
  set name "g_tile\\\[$k\\\].u_link.u_down_spine_gate.u_icg"
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "eco clocks: no clock gate $name"
  }
  set enable [$gate findITerm ENA]
  set clock [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set before [eco_slack $enable max]
  set start [eco_arrival $clock]
  set step 15.0
  set added 0
  while {[eco_slack $enable max] < $enable_target && $added < $chain_limit &&
         [eco_arrival $clock] - $start + $step <= $chain_window} {
    set prefix spine_gate_delay_${k}_$added
    set reached [eco_arrival $clock]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -load_pins [list $name/CLK] -buffer_name $prefix -net_name ${prefix}_net
    [$clock getNet] setSigType CLOCK
    set step [expr {[eco_arrival $clock] - $reached}]
    incr added
    incr chain_cells
  }
  puts [format "eco clocks: down-spine gate %d, enable setup %.1f ps before, %.1f ps after %d buffers, %.1f ps later" \
    $k $before [eco_slack $enable max] $added [expr {[eco_arrival $clock] - $start}]]
}

# Arrivals are read in the functional mode, as sign-off's port skew is: the
# flow's constraints leave test_mode and scan_en free, so every register's
# latest arrival would otherwise be that of its shift phase.
set func_cases {
  test_mode {ports} scan_en {ports}
  u_test_control.g_core_mux*.u_mux.u_test_cut/B {pins}
  u_test_control.u_fabric_mux.u_test_cut/B {pins}
  u_test_control.g_core_mux*.u_mux.u_test_gate.u_icg/ENA {pins}
  u_test_control.u_fabric_mux.u_test_gate.u_icg/ENA {pins}
}
foreach {pattern kind} $func_cases {
  set_case_analysis 0 [get_$kind $pattern]
}

# nets of the register trees, by the net that their tree starts from, with
# the mean arrival at their loads
proc leaf_root {name} {
  if {[regexp {^clknet_(?:leaf_)?[0-9]+(?:_[0-9]+)*_+(?:f_)?(.*)$} $name match root]} {
    return $root
  }
  return ""
}

proc register_clock_pin {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] == 0} {
    return NULL
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  return $iterm
}

# Only leaf nets, whose loads are all register or memory clock pins, take a
# moved pin. A port register moved onto a branch net of the register tree
# read 220 ps of clock slew at sign-off (u_frame_unit.frm_rsp_valid on
# clknet_4_0_0, run 2026-12-25-ufd_pool-route).
set leaves {}
foreach net [$block getNets] {
  set root [leaf_root [$net getName]]
  if {$root eq ""} continue
  set sinks {}
  set driver NULL
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set leaf 0
      }
    }
  }
  if {$driver eq "NULL" || ![llength $sinks] || !$leaf} continue
  set arrival 0.0
  foreach sink $sinks {
    set arrival [expr {$arrival + [eco_arrival $sink]}]
  }
  lassign [$driver getLocation] x y
  dict lappend leaves $root [list $net $x $y [expr {$arrival / [llength $sinks]}] [llength [$net getITerms]]]
}

# nearest leaf net of the same tree, within 40 um and 12 ps of the arrival
# wanted, with at most 24 pins
proc move_clock_pin {iterm target reason} {
  global leaves dbu
  set net [$iterm getNet]
  set root [leaf_root [$net getName]]
  if {$root eq "" || ![dict exists $leaves $root]} {
    puts "eco clocks: [[$iterm getInst] getName] not moved ($reason): its net [$net getName] is in no register tree"
    return 0
  }
  lassign [[$iterm getInst] getLocation] x y
  set best NULL
  set best_distance [expr {40.0 * $dbu}]
  foreach leaf [dict get $leaves $root] {
    lassign $leaf other leaf_x leaf_y arrival pins
    if {$other eq $net || $pins > 24 || abs($arrival - $target) > 12.0} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    puts "eco clocks: [[$iterm getInst] getName] not moved ($reason): no net of $root near it at [format %.1f $target] ps"
    return 0
  }
  puts [format "eco clocks: %s moved from %s to %s, %.1f um away (%s)" [[$iterm getInst] getName] \
    [$net getName] [$best getName] [expr {double($best_distance) / $dbu}] $reason]
  $iterm disconnect
  $iterm connect $best
  return 1
}

# 2a. clock pins over the slew limit at SS (55 ps on extracted wires)
set moved 0
foreach inst [$block getInsts] {
  set iterm [register_clock_pin $inst]
  if {$iterm eq "NULL"} continue
  set slew [get_property [eco_pin $iterm] slew_max]
  if {[string is double -strict $slew] && $slew > $slew_limit} {
    incr moved [move_clock_pin $iterm [eco_arrival $iterm] [format "slew %.1f ps" $slew]]
  }
}

# 2b. port registers of core_clk: registers whose data input an input port
# reaches, or whose output reaches an output port, through logic alone; the
# scan, test, clock and reset ports are left out, as the clock controller's
# registers are in sign-off
proc cone_registers {bterm direction} {
  global block
  set found {}
  set seen {}
  set front [list [$bterm getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      if {$direction eq "in" && ![$iterm isInputSignal]} continue
      if {$direction eq "out" && ![$iterm isOutputSignal]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
          lappend front [$other getNet]
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} ||
      [regexp {^(scan_|test_mode|core_clk|ahb_hclk|core_rst_n|ahb_hresetn)} $name]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  dict for {inst_name inst} [cone_registers $bterm $direction] {
    set iterm [register_clock_pin $inst]
    if {$iterm eq "NULL"} continue
    set clocks [lmap clock [get_property [eco_pin $iterm] clocks] {get_name $clock}]
    if {"core_clk" ni $clocks} continue
    if {[string match u_test_control.* $inst_name]} continue
    dict set port_registers $inst_name $iterm
  }
}
set total 0.0
dict for {name iterm} $port_registers {
  set total [expr {$total + [eco_arrival $iterm]}]
}
if {![dict size $port_registers]} {
  error "eco clocks: no port registers of core_clk found"
}
set mean [expr {$total / [dict size $port_registers]}]
puts [format "eco clocks: %d port registers of core_clk, mean arrival %.1f ps at SS in func" [dict size $port_registers] $mean]
dict for {name iterm} $port_registers {
  set offset [expr {[eco_arrival $iterm] - $mean}]
  if {abs($offset) > $port_offset_limit} {
    incr moved [move_clock_pin $iterm $mean [format "port register %+.1f ps from the mean" $offset]]
  }
}
foreach {pattern kind} $func_cases {
  unset_case_analysis [get_$kind $pattern]
}
puts "eco clocks: $chain_cells delay buffers on the down-spine gates, $moved clock pins moved"
