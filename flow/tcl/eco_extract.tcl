source flow/tcl/load.tcl

# extracted parasitics of the routed wires for the ECO
# Extraction reorders every net's wire in the database, and the DEF written
# from reordered wires lost 19 M2 shapes in the GDS (sign-off's lvs on the
# first top ECO), so it runs in a session of its own that writes no database.
read_db $build/$::env(ECO_SOURCE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
