# ----------------------------------------------------------------------------
# eco_slew.tcl
# Slew judged on the last reroute's routing and extraction, with the splits
# that repair it
# ----------------------------------------------------------------------------

# Every ECO round judges slew on its input's extraction and then routes nets
# again, and a reroute can leave the loads of a net that it touched over the
# limit (run31: three loads of net1529 at 325 to 330 ps after the third
# round moved three of its far loads onto repeaters). This pass runs after the
# last round, on its output, and again on the output of each pass that edits
# (slew_passes.sh): it extracts the database, counts the pins over the limit
# at both corners, and splits the nets whose loads lie within 10 ps of it
# (slew_split.tcl). It writes the counts to ECO_PREFIX_slew.txt, an empty
# swap list and the split edits for eco_apply.tcl. No timing edit is made.

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
foreach name {ECO_INPUT ECO_PREFIX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_slew: $name is not set"
    }
}
set eco_input  $::env(ECO_INPUT)
set eco_prefix $::env(ECO_PREFIX)
file mkdir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/$eco_input
source flow/scripts/settings.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_thread_count 8

# ASAP7 has one set of extraction rules, read at both corners
define_process_corner -ext_model_index 0 X
set spef $build_dir/${eco_prefix}_before.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

source flow/scripts/slew_split.tcl

foreach corner {slow fast} {
    report_check_types -max_slew -violators -scenes $corner > $report_dir/${eco_prefix}_slew_${corner}_before.rpt
}
lassign [slew_over_limit] over worst
puts [format "ECO slew pass: %d pins over %.0f ps, worst %.1f ps" $over $slew_limit $worst]
sta::redirect_file_begin $report_dir/${eco_prefix}_before.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
sta::redirect_file_end

set swap_file [open $build_dir/${eco_prefix}_swaps.txt w]
close $swap_file
set edit_file [open $build_dir/${eco_prefix}_edits.txt w]
set splits [slew_split $edit_file [expr {$slew_limit - 10.0}] [expr {$slew_limit - 60.0}]]
close $edit_file

set status [open $build_dir/${eco_prefix}_slew.txt w]
puts $status [format "over %d worst %.1f splits %d" $over $worst $splits]
close $status
