source flow/tcl/load.tcl

read_db $build/gpl.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set longest_allowed 350
set balance 0.95

source flow/tcl/scan_procs.tcl

set core [$block getCoreArea]
set core_side [expr {max([$core dx], [$core dy])}]

# chain ports
# A level's own chains run from scan_in[b] to scan_out[b] where the RTL leaves
# the input unread and ties the output. At the top the other bits already pass
# through the tiles.
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
  set output [$block findBTerm "scan_out\[$bit\]"]
  set net [$output getNet]
  set load $output
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan: scan_out\[$bit\] has no driver"
    }
    set cell [$driver getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} break
    if {![is_buffer $cell]} {
      error "scan: scan_out\[$bit\] is driven by [$cell getName], not by a tie, while scan_in\[$bit\] is unread"
    }
    set load [input_of $cell]
    set net [$load getNet]
  }
  lappend ports [list $bit $bterm $output $load $cell]
}
set chains [llength $ports]
if {$chains == 0} {
  error "scan: no free scan_in and scan_out pair"
}

# scan flops and their clocks
set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
  lappend flops $inst
  dict lappend roots [clock_root $inst] $inst
}
set total [llength $flops]

# lengths
# The chains share the flops within one flop of each other, and must meet the
# pool-wide length and balance with the tile's chains where a tile is built.
set short [expr {$total / $chains}]
set long [expr {($total + $chains - 1) / $chains}]
set lengths [list $short $long]
if {[info exists ::env(TILE_ODB)]} {
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $::env(TILE_ODB)
  set tile_block [[$tile_db getChip] getBlock]
  set tile_flops 0
  foreach inst [$tile_block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr tile_flops
    }
  }
  set tile_chains [llength [lsearch -all -glob [lmap bterm [$tile_block getBTerms] {$bterm getName}] {scan_in*}]]
  lappend lengths [expr {$tile_flops / $tile_chains}] [expr {($tile_flops + $tile_chains - 1) / $tile_chains}]
}
set low [tcl::mathfunc::min {*}$lengths]
set high [tcl::mathfunc::max {*}$lengths]
puts "scan: $total scan flops on $chains chains of $short to $long flops; pool-wide $low to $high"
if {$high > $longest_allowed || $low < $balance * $high} {
  error "scan: chains of $low to $high flops break the limit of $longest_allowed flops within [expr {round(100 * (1 - $balance))}]%"
}

# synchronizer pairs
# A synchronizer's first stage is followed by its own second stage, so that
# its output reaches no other register and never ends a chain.
set second [dict create]
foreach inst $flops {
  if {![string match *_sync.stage1* [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[is_buffer $cell] && [$iterm isInputSignal]} {
      set net [[output_of $cell] getNet]
      break
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      dict set second $inst [$iterm getInst]
    }
  }
  if {![dict exists $second $inst]} {
    error "scan: no second stage found for [$inst getName]"
  }
}
set followers [dict values $second]

# order
# Each clock's flops follow a Hilbert curve over the core, so that every cut
# of the sequence is a compact region with short links. The clocks follow one
# another, the smallest first, so that only a chain that holds the boundary
# between two clocks changes clock, and only once.
set groups {}
dict for {root insts} $roots {
  lappend groups [list [llength $insts] $root $insts]
}
set units {}
foreach group [lsort -integer -index 0 $groups] {
  lassign $group size root insts
  set keyed {}
  foreach inst $insts {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $second $inst]} {
      lappend members [dict get $second $inst]
    }
    lappend keyed [list [curve_position [center [$inst getBBox]]] $members]
  }
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend units [lindex $entry 1]
  }
  puts "scan: $size flops clocked from $root"
}

# cut
set pieces {}
set piece {}
set placed 0
set index 1
foreach members $units {
  lappend piece $members
  incr placed [llength $members]
  if {$index < $chains && $placed >= round(double($index) * $total / $chains)} {
    lappend pieces $piece
    set piece {}
    incr index
  }
}
lappend pieces $piece

# ports to pieces
# Pieces and chain ports are matched in the order of the curve, and each
# piece runs in the direction that keeps its two port links shorter.
set ports [lsort -integer -index 0 [lmap port $ports {
  list [curve_position [center [[lindex $port 1] getBBox]]] {*}$port
}]]
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  set test_mode [odb::dbNet_create $block test_mode]
  [$block findBTerm test_mode] connect $test_mode
}
while {[llength [$test_mode getITerms]] == 1 && [is_buffer [[lindex [$test_mode getITerms] 0] getInst]]} {
  set test_mode [[output_of [[lindex [$test_mode getITerms] 0] getInst]] getNet]
}
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gated 0
set wire 0
foreach port $ports piece $pieces {
  lassign $port position bit input output load tie
  set start [center [$input getBBox]]
  set end [center [$output getBBox]]
  # A piece is a list of units, so that a reversed piece keeps each
  # synchronizer's two stages in their order.
  set first [center [[lindex $piece 0 0] getBBox]]
  set last [center [[lindex $piece end end] getBBox]]
  if {[distance $start $last] + [distance $first $end] < [distance $start $first] + [distance $last $end]} {
    set piece [lreverse $piece]
  }
  set piece [concat {*}$piece]

  # scan input
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $input connect $net
  }
  set previous $start
  foreach inst $piece {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set here [center [$inst getBBox]]
    incr wire [distance $previous $here]
    set previous $here
    set net [[$inst findITerm QN] getNet]
  }
  incr wire [distance $previous $end]

  # scan output, in place of the tie
  # Every chain leaves through an AND with test_mode, so that every scan
  # output is low outside test mode, as the RTL's tie has it. In a tile this
  # also keeps the chain-end flops' functional toggles off the wires to the
  # spine.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set net [odb::dbNet_create $block "scan_out_gated_$bit"]
  [$gate findITerm Y] connect $net
  $gate setLocation {*}[$tie getLocation]
  $gate setPlacementStatus PLACED
  incr gated
  # Where the tie drove the pin itself, port buffering had left the pin bare,
  # so the chain reaches it through a buffer of its own.
  if {$load eq $output} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffered_$bit"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$tie getLocation]
    $buffer setPlacementStatus PLACED
  }
  set tied [[output_of $tie] getNet]
  $load disconnect
  $load connect $net
  if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}
global_connect

set sizes [lsort -integer -unique [lmap piece $pieces {llength [concat {*}$piece]}]]
puts [format "scan: %d chains of %s flops, %d test_mode gates, %.0f um of chain links by distance" \
  $chains [join $sizes " or "] $gated [expr {double($wire) / $dbu}]]
write_db $build/stitch.odb
