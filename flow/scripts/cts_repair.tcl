# ----------------------------------------------------------------------------
# cts_repair.tcl
# Setup and hold repair on the built clock tree
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/4_tree.odb
source flow/scripts/settings.tcl

# Port budgets now count from the built tree's mean arrival, so the SDC is
# read again with the tree marked as built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100 -max_passes 10

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The HB delay cells are kept out of every other step. Hold repair may use
# them, because the SRAM inputs need several buffers each at the fast corner.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20

detailed_placement
estimate_parasitics -placement

# Hold buffers cost setup on some paths, so setup is repaired once more
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/4_setup_worst20.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $report_dir/4_hold_worst10.rpt

sta::redirect_file_begin $report_dir/4_cts_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_latency -clock core_clk -scenes slow
report_design_area
sta::redirect_file_end

write_db $build_dir/4_cts.odb
