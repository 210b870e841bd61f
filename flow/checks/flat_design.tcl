# the top with every tile as its own netlist, and the kit's cells and the
# top's memories at one corner (never the tile's abstract)
need_env {CORNER POOL_NETLIST TILE_NETLIST}
need_file $::env(POOL_NETLIST)
need_file $::env(TILE_NETLIST)
set platform $::env(FLOW_HOME)/platforms/asap7
if {$::env(CORNER) ni {slow fast}} {
  puts "FAIL  setup: CORNER is slow or fast, not $::env(CORNER)"
  exit 1
}
set process [dict get {slow SS fast FF} $::env(CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(POOL_NETLIST)
link_design ufd_pool
set tiles [get_cells -filter "ref_name == ufd_tile" *]
if {[llength $tiles] != 8} {
  puts "FAIL  setup: [llength $tiles] tile instances in $::env(POOL_NETLIST), not 8"
  exit 1
}

# parasitics of each level, the tiles' under their instance names
# Placed netlists come without SPEF or clock trees, so their wires count as
# ideal and only pin loads are timed.
if {[info exists ::env(POOL_SPEF)]} {
  need_file $::env(POOL_SPEF)
  need_file $::env(TILE_SPEF)
  read_spef $::env(POOL_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  set ::clock_tree_built 1
  set parasitics "extracted"
} else {
  set parasitics "none (placed netlists)"
}
