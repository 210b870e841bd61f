set dbu [$block getDbUnitsPerMicron]

set top_root [[$block findInst {u_test_control.g_core_mux\[0\].u_mux.u_output}] findITerm Y]

# latency of a pin at one corner, midway between early and late, in ps
proc latency {name corner_name {clock core_clk}} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  sta::worst_slack_cmd max
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $corner eq $corner_name && $name eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "$name has no $clock latency at $corner_name"
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean_latency {} {
  return [expr {1e12 * [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]}]
}

# midway between the tile's earliest and latest register, rise edge
proc insertion_delay {corner_name} {
  set handle [open $::env(BUILD)/ufd_tile/views/ufd_tile_$corner_name.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      error "no ${type}_clock_tree_path in the tile's $corner_name view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Inserts delay buffers in front of one load pin, or after the driver of a
# net. A BUFx12 in such a chain adds about 20 ps at SS.
proc add_delay {delay pin_name net_name location prefix} {
  set count [expr {max(0, int(round($delay / 20.0)))}]
  for {set index 0} {$index < $count} {incr index} {
    if {$net_name eq ""} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin_name] -location $location \
        -buffer_name ${prefix}_delay -net_name ${prefix}_delay
    } else {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net_name -location $location \
        -buffer_name ${prefix}_delay -net_name ${prefix}_delay
    }
  }
  estimate_parasitics -placement
  return $count
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# controller delay chains
# The tree builder balances the clock controller's own registers, which sit on
# core_clk, ahb_clk and the shift phases ahead of the clock muxes, against the
# trees behind the muxes, with chains of over a hundred delay buffers. The
# divider then runs a nanosecond late, and so does every shift phase against
# core_clk at the registers behind the muxes. The chains ahead of the muxes
# are taken out.
set chains {}
set nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ahb_hclk] getNet]]
foreach phase {0 1 2 3} {
  lappend nets [[[$block findInst u_test_control.u_phase_$phase] findITerm Y] getNet]
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      if {[string match delaybuf_* [$inst getName]]} {
        lappend chains $inst
      }
    }
  }
}
foreach inst $chains {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
puts "balance: [llength $chains] delay buffers taken out ahead of the clock muxes"

# clock nets split and buffered to their wires, ahead of the balance below
# The tree builder takes each clock mux's output OR to the centre of its
# tree, up to 130 um from the mux's gates, and leaves the branches between
# them unbuffered (201 ps of slew at SS on run 2026-12-26-ufd_pool-rebuild-4).
# Those branches get the ECO's chains of clock buffers here, at 60 ps.
source flow/tcl/clock_leaves.tcl
set ::eco_net_slew_limit 60.0
source flow/tcl/eco_clock_nets.tcl

# gate groups and register leaves to one arrival
# The tree builder joins the clock gates' own tree to the registers' tree by
# whole delay buffers on its own estimate. On the tree of run
# 2026-12-25-ufd_pool-route the gate groups reached their registers 0 to
# 80 ps ahead of the registers' tree at SS on the placement estimate, and
# the branch over the south-west pocket (17 leaves on one net, 60 by 67 um)
# about 30 ps behind it, so that shift_ph0 spread over 237 ps after routing. A
# branch whose registers arrive more than 15 ps behind the registers' mean
# is fed from one level higher up. Then every gate on the registers' tree,
# and every leaf of it, whose registers arrive more than 12 ps ahead of that
# mean gets delay buffers at the gate's clock pin or at the leaf buffer.
proc is_tree_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
        set output [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

proc register_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[dict exists $corners slow]} {
      dict set found [get_full_name $pin] [expr {1e12 * [dict get $corners slow]}]
    }
  }
  return $found
}

proc group_mean {latencies pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set name [get_full_name [sta::find_pin $pin]]
    if {[dict exists $latencies $name]} {
      set sum [expr {$sum + [dict get $latencies $name]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# gates on the registers' tree and the leaves of that tree
proc tree_groups {root_net} {
  set gates {}
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[is_clock_gate $inst]} {
        dict set gates [$inst getName] $inst
      } elseif {[[$inst getMaster] isSequential]} {
        dict lappend leaves [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [list $gates $leaves]
}

set tree_root [$top_root getNet]
lassign [tree_groups $tree_root] gates leaves
set latencies [register_latencies]
set tree_mean [group_mean $latencies [concat {*}[dict values $leaves]]]

# late branches one level up
set branches {}
dict for {name pins} $leaves {
  set driver [net_driver [$block findNet $name]]
  if {$driver eq "NULL" || ![is_tree_buffer $driver]} continue
  dict lappend branches [[[$driver findITerm A] getNet] getName] {*}$pins
}
set raised 0
dict for {name pins} $branches {
  set mean [group_mean $latencies $pins]
  if {$mean eq "" || $mean - $tree_mean <= 15.0} continue
  set late [expr {$mean - $tree_mean}]
  set branch [net_driver [$block findNet $name]]
  if {$branch eq "NULL" || ![is_tree_buffer $branch]} continue
  set parent [net_driver [[$branch findITerm A] getNet]]
  if {$parent eq "NULL" || ![is_tree_buffer $parent]} continue
  set upper [[$parent findITerm A] getNet]
  set input [$branch findITerm A]
  $input disconnect
  $input connect $upper
  incr raised
  puts [format "balance: branch %s %.1f ps late, fed from %s" [$branch getName] $late [$upper getName]]
}
estimate_parasitics -placement

# early gates and leaves delayed
set latencies [register_latencies]
lassign [tree_groups $tree_root] gates leaves
set tree_mean [group_mean $latencies [concat {*}[dict values $leaves]]]
set delays {}
dict for {name gate} $gates {
  set mean [group_mean $latencies [registers_below [[$gate findITerm GCLK] getNet]]]
  if {$mean eq ""} continue
  lappend delays [list [$gate getName]/CLK [expr {$tree_mean - $mean}] [$gate getLocation]]
}
# a leaf that also feeds gates or buffers is left to them
dict for {name pins} $leaves {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_tree_buffer $driver]} continue
  set mixed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_clock_gate $inst] || ([is_tree_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"))} {
      set mixed 1
    }
  }
  if {$mixed} continue
  set mean [group_mean $latencies $pins]
  if {$mean eq ""} continue
  lappend delays [list [$driver getName]/A [expr {$tree_mean - $mean}] [$driver getLocation]]
}
set delayed 0
set delay_buffers 0
foreach entry $delays {
  lassign $entry pin early location
  if {$early <= 12.0} continue
  set count [expr {int(round($early / 20.0))}]
  lassign $location x y
  set prefix [string map {. _ / _ [ _ ] _ $ _ \\ {}} $pin]_balance
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $prefix -net_name $prefix
  }
  incr delayed
  incr delay_buffers $count
}
estimate_parasitics -placement
puts [format "balance: registers' tree at %.1f ps at SS, %d branches raised, %d of %d gates and leaves delayed by %d buffers" \
  $tree_mean $raised $delayed [llength $delays] $delay_buffers]

# latencies of the built tree
# Every count and choice below is taken from the latencies of the built tree
# before any buffer goes in. A tile's registers are clocked at the latency of
# its clock pin plus the tile's insertion delay, which its routed view gives
# as the clock pin's max_clock_tree_path.
set insertion [insertion_delay slow]
set tiles [instances_of_master $block ufd_tile]
set mean [mean_latency]
set clocked {}
foreach tile $tiles {
  dict set clocked [$tile getName] [expr {[latency [$tile getName]/clk slow] + $insertion}]
}
set latest [tcl::mathfunc::max {*}[dict values $clocked]]
puts [format "balance: top registers at %.1f ps, tiles at %.1f to %.1f ps with %.1f ps of insertion delay, at SS" \
  $mean [tcl::mathfunc::min {*}[dict values $clocked]] $latest $insertion]

# Taps are the tree's nets below the root that drive further tree buffers.
set root_net [$top_root getNet]
set taps {}
set nets [list $root_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set upper 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
      set upper 1
    }
  }
  if {$upper && $net ne $root_net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lappend taps [list $net [pin_location $iterm] [latency $driver slow]]
      }
    }
  }
}

# tiles against the top registers
# The top tree is delayed at its root until the latest tile matches the mean
# of the top registers, and every earlier tile gets delay buffers in front of
# its clock pin.
set root_count [add_delay [expr {$latest - $mean}] "" [$root_net getName] [pin_location $top_root] top_clock]
set root_delay [expr {20.0 * $root_count}]
puts [format "balance: %d delay buffers at the top tree's root" $root_count]
foreach tile $tiles {
  set name [$tile getName]
  lassign [pin_location [$tile findITerm clk]] x y
  set x [expr {$x + ([$tile getOrient] eq "R0" ? 4.0 : -4.0)}]
  set early [expr {$mean + $root_delay - [dict get $clocked $name]}]
  set count [add_delay $early $name/clk "" [list $x $y] ${name}_clock]
  puts [format "balance: %s %.1f ps early, %d delay buffers" $name $early $count]
}

# fabric tree against the core registers in test mode
# In shift and capture the fabric registers run on shift_ph0 behind their own
# clock mux, as the top's core registers do behind theirs, so the paths
# between them (the configuration copy and the status snapshot) become
# synchronous and take hold checks. The fabric tree is short and the core tree
# is delayed to the tiles' registers, so the fabric tree gets delay buffers at
# its root until its registers' mean shift_ph0 latency matches that of the
# core registers. ahb_clk is asynchronous to the core, so this changes no
# functional check.
# The chain's delay is measured as it grows: at 20 ps a buffer, 15 buffers
# put the fabric registers 41 ps behind the core registers.
proc shift_means {} {
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set fabric_pins [dict keys [dict get $registers ahb_clk]]
  set sums {fabric {0.0 0} core {0.0 0}}
  dict for {pin corners} [dict get $registers shift_ph0] {
    if {![dict exists $corners slow]} continue
    set side [expr {$pin in $fabric_pins ? "fabric" : "core"}]
    lassign [dict get $sums $side] sum count
    dict set sums $side [list [expr {$sum + 1e12 * [dict get $corners slow]}] [incr count]]
  }
  set means {}
  foreach side {fabric core} {
    lassign [dict get $sums $side] sum count
    if {$count == 0} {
      error "balance: no $side registers on shift_ph0"
    }
    lappend means [expr {$sum / $count}]
  }
  return $means
}

estimate_parasitics -placement
lassign [shift_means] fabric_mean core_mean
set fabric_root [[$block findInst u_test_control.u_fabric_mux.u_output] findITerm Y]
set fabric_net [[$fabric_root getNet] getName]
set fabric_count [add_delay [expr {$core_mean - $fabric_mean - 60.0}] "" $fabric_net [pin_location $fabric_root] fabric_clock]
lassign [shift_means] fabric_late core_late
while {$core_late - $fabric_late > 10.0} {
  incr fabric_count [add_delay 20.0 "" $fabric_net [pin_location $fabric_root] fabric_clock]
  lassign [shift_means] fabric_late core_late
}
puts [format "balance: fabric registers at %.1f ps and core registers at %.1f ps on shift_ph0 at SS, %d delay buffers at the fabric tree's root, then %.1f ps apart" \
  $fabric_mean $core_mean $fabric_count [expr {$fabric_late - $core_late}]]

# memory clock pins on an early tap
# Each memory clock pin is fed from a tap of the built tree through a chain of
# repeaters, one every 60 um, so that the clock reaches the pin about 50 ps
# ahead of the mean register latency. The memories' 50 ps of hold then needs
# few buffers, and their read paths gain the same time. A pin joined straight
# to a tap hundreds of um away was reached 130 ps late with a slew of 430 ps
# (run 2026-12-23-ufd_pool-cts-2). A repeater stage adds about 43 ps at SS on
# the placement estimate.
# The taps' arrivals and the register mean were measured before the root
# delay went in, which moves both alike, so a pin's arrival is taken less
# that shift of the register mean.
set root_shift [expr {[mean_latency] - $mean}]
set wanted [expr {$mean - 50.0}]
set spacing 60.0
foreach entry $memory_pins {
  set pin [lindex $entry 0]
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  lassign [pin_location $pin] pin_x pin_y
  set best {}
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net location arrival
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set repeaters [expr {max(1, int(ceil($distance / $spacing)))}]
    set cost [expr {abs($arrival + 43.0 * $repeaters - $wanted)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $location $arrival $repeaters]
    }
  }
  lassign $best net location arrival repeaters
  lassign $location tap_x tap_y
  $pin connect $net
  estimate_parasitics -placement
  set load $name
  set prefix [string map {. _ / _ [ _ ] _ \\ {}} $name]
  for {set index 0} {$index < $repeaters} {incr index} {
    set fraction [expr {($index + 0.5) / $repeaters}]
    set x [expr {$pin_x + ($tap_x - $pin_x) * $fraction}]
    set y [expr {$pin_y + ($tap_y - $pin_y) * $fraction}]
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $load] -location [list $x $y] \
      -buffer_name ${prefix}_repeater -net_name ${prefix}_repeater]
    set load [get_full_name $buffer]/A
  }
  estimate_parasitics -placement
  set reached [expr {[latency $name slow] - $root_shift}]
  set early [expr {$wanted - $reached}]
  set count [add_delay $early $name "" [list $pin_x $pin_y] ${prefix}_memory]
  if {$count > 0} {
    set reached [expr {[latency $name slow] - $root_shift}]
  }
  puts [format "balance: %s from %s at %.1f ps through %d repeaters and %d delay buffers, reached at %.1f ps, %.1f ps ahead of the registers" \
    $name [$net getName] [expr {$arrival + $root_shift}] $repeaters $count [expr {$reached + $root_shift}] [expr {$mean - $reached}]]
}
estimate_parasitics -placement
