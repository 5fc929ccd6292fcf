# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block, one corner a session
# ----------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)
set view_dir  $build_dir/views
set corner    $::env(VIEW_CORNER)
file mkdir $view_dir

source flow/scripts/libraries.tcl
read_db $build_dir/final.odb
source flow/scripts/settings.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Parasitics of this corner only. ASAP7 has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $view_dir/pewaukee_rtwt_$corner.spef
read_spef -corner $corner $view_dir/pewaukee_rtwt_$corner.spef

# A timing view written with both corners loaded takes the slow corner's
# clock-to-output at the fast one, which would hide hold at the top, so the
# session loads its own corner alone (FLOW_CORNER).
write_timing_model -scene $corner -library_name pewaukee_rtwt_$corner $view_dir/pewaukee_rtwt_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/pewaukee_rtwt.lef
    write_verilog $view_dir/pewaukee_rtwt.v
}
