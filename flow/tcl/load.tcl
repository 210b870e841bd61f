set level $::env(LEVEL)
set build $::env(BUILD)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# timing views of one corner
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*]
  }
}

# memories and the hardened tile
if {$level eq "ufd_pool"} {
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_lef $::env(BUILD)/ufd_tile/views/ufd_tile.lef
  read_liberty $::env(BUILD)/ufd_tile/views/ufd_tile_$corner.lib
}

proc master_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / double($dbu * $dbu)}]
}

proc instances_of_type {block type} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq $type} {
      lappend found $inst
    }
  }
  return $found
}

proc instances_of_master {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc logic_cells {block} {
  set found {}
  foreach inst [instances_of_type $block CORE] {
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
