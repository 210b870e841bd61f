# clock controller and reset synchronizer beside their pins
# Left free, global placement drew the clock controller and the reset
# synchronizer to the north end of the spine, about 480 um from core_clk and
# core_rst_n on the west edge, and the root net then carried 606.6 um of sink
# wire against 66.8 um with the controller at the pins (run
# 2026-12-25-ufd_pool-rebuild). Their registers and gates are held in a block
# between the ring memories and tile 0, beside the two pins, during global
# placement. The scan clock gate stays free, since it drives the scan_clk
# output on the south edge.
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
  if {![string match u_test_control.* $name] && ![string match u_reset_sync.* $name]} continue
  if {$name eq "u_test_control.u_scan_clock"} continue
  lappend controller [list $name $inst]
}
if {[llength $controller] < 60} {
  error "clock controller: [llength $controller] cells found, expected the muxes, phases, divider and reset synchronizer"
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
