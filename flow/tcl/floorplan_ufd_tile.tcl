source flow/tcl/load.tcl

read_verilog $build/synth.v
link_design ufd_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The outline is the one fixed at RTL freeze (derived in the floorplan section
# of the design plan), so that a cell change moves utilization and not the
# die. Its width is a multiple of 0.432 um, so that M4, M5 and the placement
# sites stay on grid when the top mirrors the tile, and the core keeps a
# 1.08 um margin for the pins and the row ends.
set margin 1.08
set width 56.592
set height 113.184
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L
source flow/tcl/scan_cells.tcl
set cell_area [expr {[master_area [logic_cells $block]] + [scan_growth $block]}]
set tap_area [master_area [instances_of_type $block CORE_WELLTAP]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, taps %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $tap_area [expr {100 * ($cell_area + $tap_area) / $core_area}]]

# ties
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# pins
# Every pin faces the spine on the east edge. The down link takes the upper
# part, the up link the lower part, and clock, reset and scan sit between
# them, where the clock tree has its root in the middle of the tile.
set top_edge [expr {$height - $margin}]
set upper [expr {0.6 * $height}]
set lower [expr {0.4 * $height}]
set_io_pin_constraint -region right:$upper-$top_edge -pin_names [get_ports {dn_*}]
set_io_pin_constraint -region right:$lower-$upper \
  -pin_names [get_ports {clk rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region right:$margin-$lower -pin_names [get_ports {up_*}]
# twelve M4 tracks between pins spread each link over most of its part of the edge
place_pins -hor_layers M4 -ver_layers M5 -min_distance 12 -min_distance_in_tracks

# power grid
# The grid ends on M6, whose straps are the pins that the top's M7 joins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

write_db $build/floorplan.odb
