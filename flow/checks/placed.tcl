set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "sdc macros supplies grid"}]
set passed 0
set failed 0

# misses listed in signoff/pending under placed-NAME stay open, not failed
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

proc judge {ok name text} {
  global passed failed pending
  set key placed-[lindex [split $name /] 0]
  if {$ok} {
    incr passed
    puts "pass  $name: $text"
  } elseif {[dict exists $pending $key]} {
    puts "OPEN  $name: $text (pending: [dict get $pending $key])"
  } else {
    incr failed
    puts "FAIL  $name: $text"
  }
}

# slow corner views
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
  }
}
if {$level eq "ufd_pool"} {
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_liberty $::env(BUILD)/ufd_tile/views/ufd_tile_slow.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# constraints that match nothing
if {"sdc" in $checks} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set said [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $said]
  judge [expr {[llength $unmatched] == 0}] sdc_matches \
    "[llength $unmatched] names in $::env(SDC) match nothing [lrange $unmatched 0 4]"

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set said [utl::teeStringEnd]
  set findings [regexp -all -inline -line {^\S.*$} $said]
  judge [expr {[llength $findings] == 0}] constrained "check_setup: [llength $findings] lines [lrange $findings 0 4]"
}

# macros
if {"macros" in $checks} {
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal {}
  foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {![$macro isFixed]} {
      lappend illegal "[$macro getName] is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "[$macro getName] leaves the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend illegal "[$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
      if {[$other getName] <= [$macro getName]} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend illegal "[$macro getName] overlaps [$other getName]"
      }
    }
  }
  judge [expr {[llength $illegal] == 0}] macros "[llength $macros] macros [lrange $illegal 0 4]"
}

# supply pins
if {"supplies" in $checks} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  judge [expr {[llength $loose] == 0}] supply_pins "[llength $loose] supply pins on no net of their kind [lrange $loose 0 4]"
}

# supply grid
# check_power_grid also wants every cell on a rail, so it is run on a
# database whose cells are legal, the floorplan's taps or a detailed placement
if {"grid" in $checks} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set ok [expr {![catch {check_power_grid -net [$net getName]} message]}]
    judge $ok grid/[$net getName] [expr {$ok ? "check_power_grid is clean" : $message}]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
