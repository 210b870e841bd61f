# delay chains on inputs with long hold
# The scan inputs of pairs 1 to 3 count from the pair clock muxes' flops next
# to the divider, while the tiles' chain flops see their phase about 0.6 ns
# later at FF. Hold repair after the tree stopped 0.42 ns short on them
# (RSZ-0064). Each input port that still misses hold by more than 50 ps gets
# a chain of BUFx2 in front of its loads, about 11 ps each at FF, and the
# repair after global routing closes what is left.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
estimate_parasitics -placement
set buffer_delay 11.0
set chained 0
set chain_buffers 0
foreach port [get_ports -quiet scan_in*] {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $paths]} continue
  set slack [get_property [lindex $paths 0] slack]
  if {$slack > -50.0} continue
  set count [expr {int(ceil((-$slack + 10.0) / $buffer_delay))}]
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set name [string map {[ _ ] {}} [get_full_name $port]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $location \
      -buffer_name hold_${name} -net_name hold_${name}]
    set loads [list [get_full_name $buffer]/A]
  }
  incr chained
  incr chain_buffers $count
  puts [format "hold ports: %s %.1f ps at its worst corner, %d buffers" [get_full_name $port] $slack $count]
}
puts "hold ports: $chain_buffers buffers on $chained inputs"
detailed_placement
estimate_parasitics -placement
