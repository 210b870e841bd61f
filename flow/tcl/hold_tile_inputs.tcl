# hold margin at the tile inputs
# The links' paths into the tiles lost about 30 ps of hold at FF from global
# route to the extracted wires (flow hold +3 ps after repair, -29 ps on the
# final database, runs 2026-12-23-ufd_pool-grt-3 and -route-3). A larger hold
# margin for the whole top would buffer the 11,000 short paths between its
# gated groups as well, so only the tile input pins are taken to 30 ps here.
# Each pass puts one HB1 delay cell in front of every tile input that still
# misses the margin and keeps at least 150 ps of setup. The chain inputs are
# left to the port chains and the repair, since their nets run from the pads
# and a delay cell at the pin met a 625 ps slew on the first run.
set margin 30.0
set setup_floor 150.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_pins {}
foreach tile [instances_of_master $block ufd_tile] {
  foreach iterm [$tile getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne "clk" && ![string match scan_in* $name] && [$iterm getNet] ne "NULL"} {
      lappend tile_pins [list [$tile getName]/[[$iterm getMTerm] getName] $iterm]
    }
  }
}

set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  set short {}
  foreach entry $tile_pins {
    set pin [sta::find_pin [lindex $entry 0]]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} continue
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $setup_floor} continue
    lappend short $entry
  }
  if {![llength $short]} break
  foreach entry $short {
    lassign $entry name iterm
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set prefix hold_tile_[string map {. _ / _ [ _ ] _ \\ {}} $name]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $name] -location $location \
      -buffer_name $prefix -net_name $prefix
    incr added
  }
  estimate_parasitics -global_routing
  puts "hold tile inputs: pass $pass, [llength $short] pins under $margin ps"
}
repair_design -slew_margin 20 -cap_margin 20
puts "hold tile inputs: $added delay cells on [llength $tile_pins] tile input pins"
