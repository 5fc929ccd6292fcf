# ----------------------------------------------------------------------------
# route_global.tcl
# Global routing and repair on routed estimates
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/4_cts.odb
source flow/scripts/settings.tcl

# Cell flips after the tree's repair, first in the session for the reason
# given in cts.tcl
optimize_mirroring
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The platform's adjustment of 0.25 holds on every layer but M6. Over the
# scoreboard column the SRAMs block M1 to M4, so M6 is the only horizontal
# layer for the 1,044 nets between the link zones and reconciliation. At 0.25
# the router took them round the stack, up to five times their length, and
# run9's tree measured -278 ps before repair; with M6 at full capacity it
# measured -70.5 ps, and 0.10 on every layer gave -175.6 ps.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0
global_route -congestion_iterations 50 \
    -congestion_report_file $report_dir/5_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Extracted after detailed routing, run16 was 53 ps worse in setup than this
# estimate (+25.8 here, -27.5 after the route) and run17 72 ps worse (+45.2
# here, -27.0 after the route): the loss lies on crossing paths over the
# scoreboard column that this estimate does not see, so a larger margin here
# buys cells and no routed slack. Repair keeps 25 ps of setup and 5 ps of
# hold (the margin of the tree stage's hold repair), and the routed ECO
# takes the rest.
#
# Repair and legalization run inside an incremental global route, which
# routes again every net that they change. run9 routed the whole design a
# second time after repair instead; that left over 1,000 pins without a
# route (EST-0026), so its summary (-282 ps) did not measure the routes, and
# its guides missed the repaired nets.
#
# Slew and capacitance are repaired to the Liberty limits themselves, as at
# placement and after the tree. A margin of 20% here sized up and buffered
# 92 um2 more (a trial on run27's tree database: 24,838 um2 at 20%, 24,783 at
# 10%, 24,746 at 0%), which held run27's final database 0.1 points over the
# floorplan's utilization band, and the routed ECO's slew step mends the few
# pins that extraction then finds over the limit.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 5
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt

# Repair judges a net that it changed by an estimate until the net is routed
# again, so a second round runs on the new routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt
global_connect
write_guides $build_dir/5_route.guide

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_global_setup_worst20.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $report_dir/5_global_hold_worst10.rpt

sta::redirect_file_begin $report_dir/5_global_summary.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
sta::redirect_file_end

write_db $build_dir/5_global.odb
