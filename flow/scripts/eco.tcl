# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/5_route.odb
source flow/scripts/settings.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Routing runs alone on the machine. At 14 threads the full route peaked
# at 42 GB of the 47, so the ECO route takes 10.
set_thread_count 10

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, read at both corners
proc extract_both {name} {
    set spef $::build_dir/$name.spef
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

define_process_corner -ext_model_index 0 X
extract_both 6_eco_before

sta::redirect_file_begin $report_dir/6_eco_before.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The pins and positions of every signal net, to find the nets that the
# repair touches
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 2 -max_buffer_percent 5
repair_timing -setup -repair_tns 100 -max_passes 5

# Cells that the repair left alone are locked while the new and resized
# ones are legalised, so that only their nets lose wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO cells locked during legalisation: [llength $locked]"

# A net whose pins changed or moved loses its wires, and is routed again
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    if {[lsort $pins] ne [dict get $before $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "ECO nets routed again: $touched"

global_route -end_incremental -guide_file $build_dir/6_eco.guide
detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill and reports
# ----------------------------------------------------------------------------

# A gap is filled with cells of the threshold voltage beside it, so every
# voltage's fillers are listed.
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

extract_both 6_eco_after
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_eco_setup_worst20.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $report_dir/6_eco_hold_worst10.rpt

sta::redirect_file_begin $report_dir/6_eco_after.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
