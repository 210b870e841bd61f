source flow/checks/verdict.tcl
need_env {LEVEL ODB}
need_file $::env(ODB)
set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL  setup: $::env(ODB) holds no $level"
  exit 1
}

# standard cells, without taps, fill and decap
# hold cells by the names that the flow gives them: holdN from repair_timing
# -hold, and the delay chains ahead of scan inputs, tile input pins and the
# clock controller's inputs
set cells 0
set cell_area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
      || [regexp -nocase {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$flavour eq "SL"} {
    incr slvt
  }
  if {[regexp {^hold(\d+|_(scan_in|tile|control)_.+)$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0 || [llength $unknown]} {
  unreadable shares-cells-$level "$cells standard cells, masters of no known threshold flavour: [lrange [lsort -unique $unknown] 0 4]"
  finish
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
judge [expr {$hold_share < 8.0}] shares-hold_buffers-$level \
  [format "%d hold buffers, %.1f of %.1f um2 of cell area, %.2f%% (under 8%%)" $hold_cells $hold_area $cell_area $hold_share]

set slvt_share [expr {100.0 * $slvt / $cells}]
judge [expr {$slvt_share <= 25.0}] shares-slvt-$level \
  [format "%d of %d cells SLVT, %.1f%% (at most 25%%)" $slvt $cells $slvt_share]

finish
