source flow/tcl/load.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set output $::env(OUTPUT)
file mkdir $output $::env(REPORTS)

# netlists
# Taps and fill carry no logic, and the supplied netlist leaves them out too,
# as the final stage's netlist does.
set physical TAPCELL_ASAP7_75t_L
foreach vt {L R SL} {
  lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $output/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $output/${level}_supplies.v

# outline, blocks, keep-out and pins, in microns
set units [expr {double([$block getDbUnitsPerMicron])}]
proc microns {box} {
  global units
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $units}]}]
}
set die [$block getDieArea]
set file [open $::env(REPORTS)/layout-$level.csv w]
puts $file "kind,name,layer,x0,y0,x1,y1,side,direction"
puts $file "die,$level,,[join [microns $die] ,],,"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $file "keepout,,[[$box getTechLayer] getName],[join [microns $box] ,],,"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $file "block,[$inst getName],[[$inst getMaster] getName],[join [microns [$inst getBBox]] ,],[$inst getOrient],"
  }
}
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side inside
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      }
      puts $file "$kind,[$bterm getName],[[$box getTechLayer] getName],[join [microns $box] ,],$side,[$bterm getIoType]"
    }
  }
}
close $file
