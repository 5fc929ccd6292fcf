# ----------------------------------------------------------------------------
# place_global.tcl
# Timing- and routability-driven global placement
# ----------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)

source flow/scripts/libraries.tcl
read_db $build_dir/2_scan.odb
source flow/scripts/settings.tcl
read_constraints

# Cells take about 40% of the area left beside the macros, so a target of
# 60% keeps each unit compact without crowding the macro channels. Timing
# drives the repair stage only: the timing-driven mode rebuffers every net at
# each weighting step, which took over 15 minutes a step at 100,000 cells.
global_placement -routability_driven -density 0.60

estimate_parasitics -placement
report_design_area

write_db $build_dir/3_global.odb
