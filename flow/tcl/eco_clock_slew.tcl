# register clock pins far from their leaf buffer, in the top's ECO and in
# the clock edits of its global route stage (grt_clocks.tcl)
#
# The clock-pin step of eco_clocks.tcl moves a register whose clock slew at
# SS is over 55 ps onto a nearby leaf net of its tree, and finds none for
# some: on the rebuilt top's routed layout 7 clock pins read over 60 ps at TT
# in sign-off (71.2 ps at worst), on leaves whose buffer stands 32 to 63 um
# from them (u_dispatcher.g_entry_state[18], u_dispatcher.g_tile_job[4],
# tile link 7's buffer entries; run 2026-12-26-ufd_pool-route). Here the pins
# of a leaf net that are still over the limit, with every pin of that net
# within 10 um of them, get a clock buffer of their own at their centre,
# driven by the same leaf net. The buffer adds its delay to theirs and takes
# the long wire's slew off their clock pins; the hold repair that follows
# sees the change.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_slew_limit [expr {[info exists ::eco_slew_limit] ? $::eco_slew_limit : 55.0}]
set group_radius [expr {10.0 * $dbu}]
set slew_buffers 0

# leaf nets with register clock pins over the limit
set late_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
  if {![string is double -strict $slew] || $slew <= $pin_slew_limit} continue
  dict lappend late_nets [[$clock getNet] getName] $clock
}

set index 0
dict for {net_name over} $late_nets {
  set net [$block findNet $net_name]
  # the pins over the limit and every sink of the net near them
  set group {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set near 0
    foreach late $over {
      lassign [$late getAvgXY] found lx ly
      if {abs($lx - $x) + abs($ly - $y) <= $group_radius} {
        set near 1
      }
    }
    if {!$near} continue
    lappend group [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {double($sum_x) / [llength $group] / $dbu}]
  set y [expr {double($sum_y) / [llength $group] / $dbu}]
  set prefix clock_slew_buffer_$index
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $group \
    -location [list $x $y] -buffer_name $prefix -net_name ${prefix}_net]
  set buffer [$block findInst [get_full_name $buffer]]
  if {$buffer eq "NULL"} {
    error "eco clock slew: no buffer was inserted on $net_name"
  }
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts [format "eco clock slew: %s, %d pins over %.0f ps and %d beside them behind %s at (%.1f, %.1f)" \
    $net_name [llength $over] $pin_slew_limit [expr {[llength $group] - [llength $over]}] [$buffer getName] $x $y]
  incr index
  incr slew_buffers
}
puts "eco clock slew: $slew_buffers clock buffers for register pins over $pin_slew_limit ps"
