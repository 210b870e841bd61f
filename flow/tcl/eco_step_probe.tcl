source flow/tcl/load.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set keep {}
if {[info exists ::env(KEEP_GUIDES)]} {
  set channel [open $::env(KEEP_GUIDES)]
  set keep [split [string trim [read $channel]] \n]
  close $channel
}
set kept 0
foreach net [$block getNets] {
  if {[lsearch -exact $keep [$net getName]] >= 0} { incr kept; continue }
  $net clearGuides
}
puts "step: guides kept on $kept nets"
if {[info exists ::env(CLEAR_AP)]} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}
puts "step: [llength [$block getAccessPoints]] access points in the database"
set t0 [clock milliseconds]
detailed_route -single_step_dr -output_drc $::env(OUT).drc.rpt -verbose 1 {*}[expr {[info exists ::env(DR_OPTS)] ? $::env(DR_OPTS) : {}}]
puts "step: init [expr {([clock milliseconds] - $t0) / 1000.0}] s"
foreach args $::env(STEPS) {
  set t0 [clock milliseconds]
  drt::step_dr {*}$args
  puts "step: step_dr $args [expr {([clock milliseconds] - $t0) / 1000.0}] s"
}
set t0 [clock milliseconds]
drt::step_end
puts "step: end [expr {([clock milliseconds] - $t0) / 1000.0}] s"
write_db $::env(OUT).odb
