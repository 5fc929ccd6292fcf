# ----------------------------------------------------------------------------
# place_detail.tcl
# Port buffers, repair at both corners and legal placement
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/3_stitch.odb
source flow/scripts/settings.tcl
read_constraints

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

check_constraint_coverage $report_dir/3_place_check_setup.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports skips inputs under case analysis
set test_mode_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -net [$test_mode_net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name test_mode_port_buffer -net_name test_mode_buffered

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, and run7's TIELO drove 78
# pins across the die with a slew of 2.7 ns. Each load gets its own.
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Both corners are loaded. Setup is repaired at the slow corner here, and
# hold waits for the clock tree.
# A fanout limit makes repair build trees for scan_en and the resets. With
# slew alone it chained about 30 buffers through scan_en's 18,000 loads.
# Repair skips a net under case analysis, so test_mode is released for it.
# In run7 the test_mode net and the ctl_clk mux select reached 1.3 ns.
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -max_passes 10

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement

# Legalization cost up to 10 ps of setup in place-2, so repair runs once more
# on the legal placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
check_placement -verbose

# The flow stops on a cell that the rails do not reach
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/3_setup_worst20.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $report_dir/3_hold_worst5.rpt

sta::redirect_file_begin $report_dir/3_place_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
sta::redirect_file_end

write_db $build_dir/3_place.odb
