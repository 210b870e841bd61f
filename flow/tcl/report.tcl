source flow/tcl/load.tcl

# placed database by default, or a later stage's
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build/$stage.odb
set top_layer [dict get {ufd_tile M6 ufd_pool M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# congestion, on a routing that is not saved
if {$stage eq "place"} {
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/place_congestion.rpt -verbose
}

# layout picture
save_image -resolution [expr {$level eq "ufd_tile" ? 0.25 : 0.5}] $build/$stage.png
