source flow/tcl/load.tcl
read_db $::env(DB)
package require md5
set block [ord::get_db_block]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set out [open $::env(OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  set shapes {}
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend shapes "V [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        } else {
          lappend shapes "W [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
  set shapes [lsort -unique $shapes]
  puts $out "[$net getName] [llength $shapes] [md5::md5 -hex [join $shapes \n]] [expr {[$net isSpecial] ? {S} : {R}}] [llength [$net getSWires]]"
}
close $out
