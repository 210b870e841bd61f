source flow/tcl/load.tcl
read_db $build/final.odb

# The mode's constraints as the timer reads them, with every reference pin,
# case analysis and exception resolved, so that the chip reads them without
# the project's own scripts.
set ::clock_tree_built 1
read_sdc constraints/$level/$::env(MODE).sdc
set_propagated_clock [all_clocks]
file mkdir $::env(OUTPUT)
write_sdc -no_timestamp $::env(OUTPUT)/${level}_$::env(MODE).sdc
