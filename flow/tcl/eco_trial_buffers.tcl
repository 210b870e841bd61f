set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set loads [llength [$net getITerms]]
  if {$loads < 3 || $loads > 5 || [llength [$net getBTerms]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
  lappend candidates [list [$net getName] [$driver getInst]]
}
set candidates [lsort -index 0 $candidates]
set dbu [$block getDbUnitsPerMicron]
set stride [expr {[llength $candidates] / 19}]
set count 0
for {set index 0} {$count < 19} {incr index $stride} {
  lassign [lindex $candidates $index] name inst
  lassign [$inst getLocation] x y
  insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -buffer_name trial_buffer_$count -net_name trial_net_$count -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr count
}
puts "trial: $count buffers"
