source flow/tcl/load.tcl

read_db $build/scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# routing layers
set top_layer [dict get {ufd_tile M6 ufd_pool M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# port buffers
remove_buffers
buffer_ports

if {$level eq "ufd_pool"} {
  source flow/tcl/place_frame_unit.tcl
  source flow/tcl/place_clock_control.tcl
}

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# The frame unit's registers and the clock controller are held for global
# placement only, so that legalization and repair can still move them.
if {$level eq "ufd_pool"} {
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# supplies of the buffers that repair added
global_connect

write_db $build/gpl.odb
