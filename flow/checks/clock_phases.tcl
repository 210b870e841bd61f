source flow/checks/verdict.tcl
need_env {MODE CORNER}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {shift func}} {
  puts "FAIL  setup: MODE is shift (phases) or func (port registers), not $mode"
  exit 1
}
source flow/checks/flat_design.tcl
read_sdc constraints/ufd_pool/$mode.sdc
set_propagated_clock [all_clocks]
set period 1176.0
if {![info exists ::clock_tree_built]} {
  puts "note  no clock tree yet: arrivals come from the unbuffered clock nets and show only that they are read"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# latest rising arrival at a register's clock pin, edge time included
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    unreadable clock_phases-arrival "no arrival at [get_full_name $pin]"
    finish
  }
  return $value
}

# shift: each phase against the nominal k core periods after phase 0
# The clock controller's flops hang on the divider's outputs ahead of the
# muxes and the trees, and some of them on the falling edge, so they are
# clock logic and not counted with a phase's registers.
if {$mode eq "shift"} {
  set phases [dict create]
  set controller 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match "u_test_control.*" [get_full_name [get_cells -of_objects $pin]]]} {
      incr controller
      continue
    }
    foreach clock [get_property $pin clocks] {
      if {[regexp {^shift_ph(\d)$} [get_name $clock] -> phase]} {
        dict lappend phases $phase [arrival $pin]
      }
    }
  }
  for {set phase 0} {$phase < 4} {incr phase} {
    if {![dict exists $phases $phase]} {
      unreadable clock_phases-registers "no register is clocked by shift_ph$phase"
      finish
    }
  }
  puts "note  $controller clock pins of the clock controller left out"
  set base [mean [dict get $phases 0]]
  for {set phase 0} {$phase < 4} {incr phase} {
    set arrivals [dict get $phases $phase]
    set offset [expr {[mean $arrivals] - $base - $phase * $period}]
    if {$phase > 0} {
      judge [expr {abs($offset) <= 150.0}] clock_phases-offset_ph$phase-$corner \
        [format "shift_ph%d registers at %.1f ps from nominal, mean over %d (within 150 ps)" $phase $offset [llength $arrivals]]
    }
    judge [expr {[spread $arrivals] < 100.0}] clock_phases-spread_ph$phase-$corner \
      [format "shift_ph%d arrivals spread over %.1f ps, %d registers of the top and tiles %d and %d (under 100 ps)" \
        $phase [spread $arrivals] [llength $arrivals] $phase [expr {$phase + 4}]]
  }
  finish
}

# func: the registers at both ends of every tile link against the mean
# arrival of all registers, within 5% of the period as at sign-off
set all {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  lappend all [arrival $pin]
}
set centre [mean $all]
set worst 0.0
set worst_pin ""
set count 0
foreach tile $tiles {
  set name [get_full_name $tile]
  set ends {}
  foreach port [get_pins [list $name/dn_* $name/up_*]] {
    set ends [concat $ends [get_fanin -to $port -startpoints_only -flat] [get_fanout -from $port -endpoints_only -flat]]
  }
  foreach end $ends {
    set cell [get_cells -of_objects $end]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    # a clock gate sits ahead of the registers it gates, so it is not a port register
    if {[string match "ICG*" [get_name [get_lib_cells -of_objects $cell]]]} continue
    incr count
    set skew [expr {[arrival $clock_pin] - $centre}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
      set worst_pin [get_full_name $clock_pin]
    }
  }
}
if {$count == 0} {
  unreadable clock_phases-port_skew-$corner "no register found on a tile link"
  finish
}
set limit [expr {0.05 * $period}]
judge [expr {abs($worst) <= $limit}] clock_phases-port_skew-$corner \
  [format "%d link registers of the top and tiles, worst %.1f ps from the mean arrival (%s), within %.1f ps" \
    $count $worst $worst_pin $limit]
finish
