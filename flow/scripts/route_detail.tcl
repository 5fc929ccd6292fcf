# ----------------------------------------------------------------------------
# route_detail.tcl
# Detailed routing, fill and the final database
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/5_global.odb
source flow/scripts/settings.tcl
read_guides $build_dir/5_route.guide

# Routing runs alone on the machine. Its memory grows by about 1.6 GB a
# thread, and at 14 threads it passed the 47 GB of the machine, so it takes 10.
set_thread_count 10

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The layers are those of set_routing_layers in the settings. Every fifth
# iteration writes its violations, with their places, so that a route that
# does not converge can be read while it runs.
# The route stops after 20 iterations and hands what is left to the
# route-fix stage, which routes the nets round each violation again. In the
# from-empty rebuild of release 1.2 the route was at 6 violations after its
# 19th iteration and at 2 after its 36th: those 17 iterations took about an
# hour, each on a few tiles and one thread, and the route-fix stage cleared
# the rest anyway (run10 had shown the same tail: 2 left at the 32nd, 1 at
# the 43rd).
detailed_route \
    -output_drc $report_dir/5_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 20 \
    -verbose 1

# The routed database is saved before fill, so a failed fill loses no route
write_db $build_dir/5_route_unfilled.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells carry only the rails, so they go in after routing. A gap is
# filled with cells of the threshold voltage beside it, so every voltage's
# fillers are listed.
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build_dir/5_route.odb
