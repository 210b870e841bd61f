set level $::env(LEVEL)
set build $::env(BUILD)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
# The top is synthesized and placed against the placed tile's abstract and
# takes the routed tile's views from the clock tree on.
# An absolute TILE_VIEWS, such as the hand-off folder, is taken as it is.
set tile_views [file join $::env(BUILD)/ufd_tile [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "views"}]]

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# timing views of one corner, or of the slow and fast corners together from
# the clock tree on, where setup is repaired at SS and hold at FF
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner_name $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  set process [dict get {slow SS typical TT fast FF} $corner_name]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*]
    }
  }
  if {$level eq "ufd_pool"} {
    foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
      read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
    }
    read_liberty {*}$corner_option $tile_views/ufd_tile_$corner_name.lib
  }
}

# memories and the hardened tile
if {$level eq "ufd_pool"} {
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $tile_views/ufd_tile.lef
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

# cells, hold buffers, SLVT share and slack of a stage, in one line each
proc report_stage {stage} {
  set cells [instances_of_type [ord::get_db_block] CORE]
  set masters [lmap inst $cells {[$inst getMaster] getName}]
  set slvt [llength [lsearch -all $masters *_ASAP7_75t_SL]]
  set hold_buffers {}
  foreach inst $cells {
    if {[string match hold* [$inst getName]]} {
      lappend hold_buffers $inst
    }
  }
  set area [master_area $cells]
  set hold_area [master_area $hold_buffers]
  puts [format "%s: %d cells, %.1f um2, %.1f%% SLVT, %d hold buffers, %.2f%% of cell area" \
    $stage [llength $cells] $area [expr {100.0 * $slvt / [llength $cells]}] \
    [llength $hold_buffers] [expr {100.0 * $hold_area / $area}]]
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
}
