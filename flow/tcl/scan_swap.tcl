source flow/tcl/load.tcl
source flow/tcl/scan_cells.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
# The RTL ties every register group's clock gate to the level's scan enable,
# so the scan flops take the net found on those pins. The clock muxes' gates
# have their test enable tied low and are left aside.
set enables {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    lappend enables unconnected
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    lappend enables [$net getName]
  }
}
set enables [lsort -unique $enables]
if {[llength $enables] != 1 || $enables eq "unconnected"} {
  error "scan: the clock gates' test enables are on [llength $enables] nets ($enables), not on one scan enable"
}
set enable [$block findNet [lindex $enables 0]]

# swap
# The plain and scan flops differ in their pin count, so swapMaster refuses
# them. Each flop is rebuilt under its own name on the same nets instead. Its
# scan input takes its own output until the chains are stitched after
# placement.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
      lappend excluded [$inst getName]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
if {$swapped == 0} {
  error "scan: no flop to swap"
}
global_connect

puts [format "scan: %d flops swapped, scan enable %s, %d flops with an asynchronous clear left out, %.1f um2 of cells" \
  $swapped [$enable getName] [llength $excluded] [master_area [instances_of_type $block CORE]]]
write_db $build/scan.odb
