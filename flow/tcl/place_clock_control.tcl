# clock controller beside its pins
# Left free, global placement drew the clock controller and the reset
# synchronizer to the north end of the spine, about 480 um from core_clk and
# core_rst_n on the west edge, and the root net then carried 606.6 um of sink
# wire against 66.8 um with the controller at the pins (run
# 2026-12-25-ufd_pool-rebuild). The cells on the clock path, the divider,
# the phase buffers and each clock mux's gates and state flops, are held in a
# block between the ring memories and tile 0, beside the two pins, during
# global placement.
# The controller's step and state registers, its scan enable registers and
# the reset synchronizer stay free: held in the block as well, they took the
# test reset 107 endpoints below zero at the first global route, since their
# loads stand along the spine (run 2026-12-25-ufd_pool-rebuild-2). The scan
# clock gate stays free, since it drives the scan_clk output on the south
# edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set ring_top 0
foreach inst [instances_of_master $block fakeram_256x64] {
  set ring_top [expr {max($ring_top, [[$inst getBBox] yMax])}]
}
set controller {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {![string match u_test_control.g_core_mux* $name] && ![string match u_test_control.u_fabric_mux.* $name]
      && ![string match u_test_control.u_phase_* $name] && ![string match u_test_control.divider* $name]} continue
  lappend controller [list $name $inst]
}
if {[llength $controller] != 54} {
  error "clock controller: [llength $controller] cells found, expected 54 of the six muxes, four phases and the divider"
}
set controller [lmap item [lsort -index 0 $controller] {lindex $item 1}]

# Lines of twelve cells 2 um apart on every other row, from 2 um above the
# ring memories upwards, starting 2 um inside the west edge.
set pitch [expr {round(2.0 * $dbu) / $site_width * $site_width}]
set x0 [expr {[$core xMin] + round(2.0 * $dbu) / $site_width * $site_width}]
set y [expr {[$core yMin] + ($ring_top + round(2.0 * $dbu) - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
set y0 $y
set held {}
for {set start 0} {$start < [llength $controller]} {incr start 12} {
  set x $x0
  foreach inst [lrange $controller $start [expr {$start + 11}]] {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr x $pitch
  }
  incr y [expr {2 * $row_height}]
}
lappend anchored {*}$held
puts [format "clock controller: %d cells held, (%.1f, %.1f) to (%.1f, %.1f)" [llength $held] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {($x0 + 12 * $pitch) / double($dbu)}] [expr {$y / double($dbu)}]]
