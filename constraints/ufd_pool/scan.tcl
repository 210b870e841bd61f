# scan chains
# The tester drives each chain input 2 ns ahead of its phase's edge and
# strobes each output 2 ns ahead of the next, so inputs have what the outside
# leaves of the 4.704 ns period and outputs keep 2 ns outside.
# Tile k chain i is at bit TILE_CHAINS k + i and the top's own chains follow
# the tiles', so the counts are taken from the ports.
set tile_chains [llength [get_pins u_tile_0/scan_in*]]
set scan_chains [llength [get_ports scan_in*]]
for {set pair 0} {$pair < 4} {incr pair} {
  set phase [at_mean_arrival shift_ph$pair]
  set bits {}
  foreach tile [list $pair [expr {$pair + 4}]] {
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      lappend bits [expr {$tile_chains * $tile + $chain}]
    }
  }
  if {$pair == 0} {
    for {set chain [expr {8 * $tile_chains}]} {$chain < $scan_chains} {incr chain} {
      lappend bits $chain
    }
  }
  set inputs [get_ports [lmap bit $bits {string cat "scan_in\[" $bit "\]"}]]
  set outputs [get_ports [lmap bit $bits {string cat "scan_out\[" $bit "\]"}]]
  set_input_delay {*}$phase -max 2704 $inputs
  set_input_delay {*}$phase -min 0 $inputs
  set_output_delay {*}$phase -max 2000 $outputs
  set_output_delay {*}$phase -min 0 $outputs
}

# test pins
set top [at_mean_arrival shift_ph0]
set_input_delay {*}$top -max 2704 [get_ports {test_mode scan_en}]
set_input_delay {*}$top -min 0 [get_ports {test_mode scan_en}]
