source flow/tcl/load.tcl

read_db $build/eco.odb

# fill
# Only the filler cells are used, in each Vt so that every gap matches the
# implant of its neighbours. The decap cells carry M1 inside them, which can
# break spacing to the router's M1 pin access once the wires are in.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# net names that equal an instance's name
# insert_buffer gives a buffer and its output net the same name where both
# are asked for with one prefix, and a Verilog module can't hold both.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances of the same name"

# final database and netlist
write_db $build/final.odb
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build/final.v

# The DEF is what klayout streams to GDS. Routing obstructions (the top's
# keep-out) stay in the database and are left out of the DEF.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/final.def

# parasitics
# The platform's rules have one RC corner, so one extraction serves both
# timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# timing at both corners on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner_name $corners {
  read_spef -corner $corner_name $build/final.spef
}
report_stage final
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/final_hold.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $build/final_paths.rpt
report_design_area

# layout picture
save_image -resolution [expr {$level eq "ufd_tile" ? 0.1 : 0.4}] $build/final.png
