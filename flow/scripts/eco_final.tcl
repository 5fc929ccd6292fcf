# ----------------------------------------------------------------------------
# eco_final.tcl
# Extraction and timing reports of the final database
# ----------------------------------------------------------------------------

# A session of its own, on the database that eco_apply.tcl wrote. In run19
# the same commands at the end of the ECO session, after its netlist edits
# and reroute, stopped in OpenSTA's delay calculation (an index out of range
# in GraphDelayCalc::enqueueTimingChecksEdges, signal 6) once the final
# database had been written, and make then deleted that database. The cause
# was not traced; a fresh session reads the database as every later step
# does, and a failure here leaves the routed database in place.

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports

source flow/scripts/libraries.tcl
read_db $build_dir/final.odb
source flow/scripts/settings.tcl

# The final database is extracted once more, and its SPEF serves the clock
# report
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/6_eco_final.spef
read_spef -corner slow $build_dir/6_eco_final.spef
read_spef -corner fast $build_dir/6_eco_final.spef
sta::redirect_file_begin $report_dir/6_eco_final.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
sta::redirect_file_end
foreach corner {slow fast} {
    report_check_types -max_slew -violators -scenes $corner > $report_dir/6_eco_final_slew_$corner.rpt
}
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $report_dir/6_eco_final_hold_worst10.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_eco_final_setup_worst10.rpt
