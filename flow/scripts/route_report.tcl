# ----------------------------------------------------------------------------
# route_report.tcl
# Pictures of the routed block
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/final.odb

set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Whole block with its signal wires. The M8 and M9 straps would cover the
# rest, so the supply nets are left out.
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1400 $report_dir/6_final.png

# Clock nets alone over the cells, to show the trees by region
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
select -type Net -name clk* -highlight 0
select -type Net -name clknet* -highlight 0
select -type Inst -name u_clk_rst.u_gate_* -highlight 4
save_image -area $area -width 1400 $report_dir/6_clock.png
