proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# position along a Hilbert curve over a square of 2^order cells a side
proc hilbert {order x y} {
  set side [expr {1 << $order}]
  set position 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr position [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $position
}

proc curve_position {point} {
  global core core_side
  lassign $point x y
  set x [expr {int(1023.0 * ($x - [$core xMin]) / $core_side)}]
  set y [expr {int(1023.0 * ($y - [$core yMin]) / $core_side)}]
  return [hilbert 10 [expr {min(max($x, 0), 1023)}] [expr {min(max($y, 0), 1023)}]]
}

# clock root of a register: the first net behind its clock pin, past clock
# gates, buffers and inverters, that a port or another cell drives
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[input_of $cell] getNet]
    } else {
      return [$cell getName]
    }
  }
  return [$net getName]
}
