# frame unit on its memory
# Left free, the pending registers follow the FRAME pipes to the spine stages
# beside the receive buffers at the north end of the spine, 400 um from the
# frame memory and the frame port, and the row compare and the port's ready
# flag then cross the spine twice in a cycle. The unit's registers and clock
# gates are held in a block north of the memory during global placement, and
# its gates are placed around them. A placement region did not serve: the
# global placer charged it with 13,869 um2 of blocked sites against its own
# 949 um2, never spread it and stopped on RSZ-2008.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set memory_box [[lindex [instances_of_master $block fakeregfile_64x64] 0] getBBox]

# registers by bit slice
# Each of the 49 frame bits gets a line, west to east: response, combined,
# drain, bypass, then the eight pending deltas, so that the port and the
# memory's west pins see the first columns and the spine the last. The row,
# valid and control registers and the clock gates fill lines of their own
# next to the memory.
set slices [lrepeat 49 {}]
set control {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_frame_unit.* $name] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[regexp {\.(response_data|combined_data|drain_write_data|bypass_q|pending_delta)\\\[(\d+)\\\]} $name -> bus index]} {
    set column [expr {[lsearch {response_data combined_data drain_write_data bypass_q} $bus]}]
    if {$bus eq "pending_delta"} {
      set column [expr {4 + $index / 49}]
    }
    set bit [expr {$index % 49}]
    lset slices $bit [linsert [lindex $slices $bit] end [list $column $inst]]
  } else {
    lappend control [list $name $inst]
  }
}
set control [lmap item [lsort -index 0 $control] {lindex $item 1}]
set lines {}
for {set start 0} {$start < [llength $control]} {incr start 12} {
  lappend lines [lrange $control $start [expr {$start + 11}]]
}
foreach slice $slices {
  lappend lines [lmap item [lsort -integer -index 0 $slice] {lindex $item 1}]
}

# One line stands on every other row, with twelve registers spread over the
# memory's width and a 12 um column on each side, so that the gates have room
# between them.
set x0 [expr {[$memory_box xMin] - round(12.0 * $dbu)}]
set pitch [expr {([$memory_box xMax] - [$memory_box xMin] + round(24.0 * $dbu)) / 12 / $site_width * $site_width}]
set y [expr {[$core yMin] + ([$memory_box yMax] + round(2.0 * $dbu) - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
set y0 $y
set anchored {}
foreach line $lines {
  set x [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
  foreach inst $line {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr x $pitch
  }
  incr y [expr {2 * $row_height}]
}
puts [format "frame unit: %d registers held in %d lines, (%.1f, %.1f) to (%.1f, %.1f)" [llength $anchored] \
  [llength $lines] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {($x0 + 12 * $pitch) / double($dbu)}] [expr {$y / double($dbu)}]]
