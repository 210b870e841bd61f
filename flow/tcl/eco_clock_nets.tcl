# clock nets of the top's ECO between two cells of the clock path, timed on
# the extracted wires of the routed top
#
# The tree builder buffers the nets below a tree's root, and the global
# route stage's long-wire cuts buffer signal nets. A net of the clock path
# above the roots, such as a clock mux's branch from its gate to its output
# OR, has neither: on the rebuilt top the test branch of core clock mux 1
# crosses 128 um unbuffered and read 750 ps of slew at u_output/B on the
# global-route wires (run 2026-12-25-ufd_pool-rebuild-3), where the cell's
# Liberty allows 320 ps. Each such net with one load whose slew at SS is
# over 150 ps gets a chain of clock buffers spread evenly along its path, at
# most 50 um apart. Nets under that are left as they are: a buffer would
# move the arrivals that the tree stage balanced, and sign-off's 60 ps limit
# on clock slew is read at register and memory clock pins, which the tree's
# own buffers drive.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net_slew_limit [expr {[info exists ::eco_net_slew_limit] ? $::eco_net_slew_limit : 150.0}]
set spacing [expr {50.0 * $dbu}]
set net_buffers 0
set net_count 0

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]]} continue
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  if {[[$load_inst getMaster] isSequential]} continue
  set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
  set load_pin [sta::find_pin $load_name]
  if {![llength [get_property $load_pin clocks]]} continue
  set slew [get_property $load_pin slew_max]
  if {![string is double -strict $slew] || $slew <= $net_slew_limit} continue

  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)) - 1)}]
  set before [get_property $load_pin arrival_max_rise]
  # positions along the path, first in x and then in y, from the load back
  set pins [list $load_name]
  for {set k $count} {$k >= 1} {incr k -1} {
    set along [expr {$length * $k / ($count + 1)}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set prefix clock_net_buffer_${net_count}_$k
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $prefix -net_name ${prefix}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    if {$buffer eq "NULL"} {
      error "eco clock nets: no buffer was inserted on [$net getName]"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set pins [list [$buffer getName]/A]
    incr net_buffers
  }
  puts [format "eco clock nets: %s, %.1f um, slew %.1f ps at %s, %d buffers, arrival %.1f ps before" \
    [$net getName] [expr {double($length) / $dbu}] $slew $load_name $count $before]
  incr net_count
}
puts "eco clock nets: $net_buffers buffers on $net_count nets"
