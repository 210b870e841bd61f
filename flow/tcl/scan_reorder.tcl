# chain order by clock leaf
# The chains were stitched along a curve over the placement, before the tree
# existed, so neighbouring flops often hang on leaves that part near the root.
# Their links then carry the derate of the whole unshared tree and miss hold
# at FF (1,121 of 4,001 sampled scan inputs on a trial tree, run
# 2026-12-23-ufd_pool-hold-trial). Each of the top's own chains keeps its
# flops and ports, and its flops are put in order of their clock leaf, so that
# most links join flops on one leaf net. Leaves follow the curve by their
# centre, and a synchronizer's two stages stay together in their order.
source flow/tcl/scan_procs.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_side [expr {max([$core dx], [$core dy])}]

# the flop behind a chain net, through buffers, or "" for a port or another cell
proc chain_flop {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {![is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[input_of $inst] getNet]
  }
  return ""
}

proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc leaf_changes {chain} {
  set count 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[leaf_of [lindex $chain [expr {$index - 1}]]] ne [leaf_of [lindex $chain $index]]} {
      incr count
    }
  }
  return $count
}

proc mean_center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center [$inst getBBox]] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set before 0
set after 0
set reordered 0
foreach gate [$block getInsts] {
  if {![regexp {^scan_out_gate_(\d+)$} [$gate getName] -> bit]} continue

  # chain, from its output back to its input
  set chain {}
  set flop [chain_flop [[$gate findITerm A] getNet]]
  while {$flop ne ""} {
    set chain [linsert $chain 0 $flop]
    set flop [chain_flop [[$flop findITerm SI] getNet]]
  }
  if {![llength $chain]} {
    error "scan reorder: no flops behind [$gate getName]"
  }
  set head_net [[[lindex $chain 0] findITerm SI] getNet]

  # units of one flop, or of a synchronizer's two stages
  set units {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    if {[string match *_sync.stage1* [$inst getName]] && $index + 1 < [llength $chain]} {
      lappend units [list $inst [lindex $chain [incr index]]]
    } else {
      lappend units [list $inst]
    }
  }

  # leaves along the curve, within the chain's order of clock roots
  set roots {}
  set leaves [dict create]
  foreach unit $units {
    set root [clock_root [lindex $unit 0]]
    if {$root ni $roots} {
      lappend roots $root
    }
    dict lappend leaves [list [lsearch $roots $root] [[leaf_of [lindex $unit 0]] getName]] $unit
  }
  set keyed {}
  dict for {key members} $leaves {
    set sorted [lsort -integer -index 0 [lmap unit $members {
      list [curve_position [center [[lindex $unit 0] getBBox]]] $unit
    }]]
    lappend keyed [list [lindex $key 0] [curve_position [mean_center [concat {*}$members]]] \
      [lmap entry $sorted {lindex $entry 1}]]
  }
  set new_units {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend new_units {*}[lindex $entry 2]
  }

  # with one clock root, the run direction that keeps the two end links shorter
  if {[llength [$head_net getBTerms]]} {
    set start [center [[lindex [$head_net getBTerms] 0] getBBox]]
  } else {
    set start [center [[[driver_of $head_net] getInst] getBBox]]
  }
  set end [center [$gate getBBox]]
  set first [center [[lindex $new_units 0 0] getBBox]]
  set last [center [[lindex $new_units end end] getBBox]]
  if {[llength $roots] == 1 &&
      [distance $start $last] + [distance $first $end] < [distance $start $first] + [distance $last $end]} {
    set new_units [lreverse $new_units]
  }
  set new_chain [concat {*}$new_units]
  if {[llength $new_chain] != [llength $chain]} {
    error "scan reorder: chain $bit has [llength $new_chain] flops after the reorder, [llength $chain] before"
  }
  incr before [leaf_changes $chain]
  incr after [leaf_changes $new_chain]

  # links
  set net $head_net
  foreach inst $new_chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set input [$gate findITerm A]
  $input disconnect
  $input connect $net
  incr reordered
}

# buffers that drove only a chain link
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    set net [[output_of $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "scan reorder: $reordered chains, $before links between clock leaves before, $after after, $removed unloaded buffers removed"
estimate_parasitics -placement
