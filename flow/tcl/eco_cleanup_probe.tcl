source flow/tcl/load.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set channel [open $::env(AGAIN)]
set again [split [string trim [read $channel]] \n]
close $channel
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $again [$net getName]] >= 0} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
    continue
  }
  $net clearGuides
}
puts "cleanup: $rerouted nets rerouted, [llength [$block getAccessPoints]] access points in the database"
set t0 [clock milliseconds]
detailed_route -output_drc $::env(OUT).drc.rpt -droute_end_iter $::env(ITERS) -verbose 1
puts "cleanup: detailed_route [expr {([clock milliseconds] - $t0) / 1000.0}] s"
write_db $::env(OUT).odb
