# ----------------------------------------------------------------------------
# rc_compare_routed.tcl
# Extracted timing and wires of the global-route paths
# ----------------------------------------------------------------------------

set rc_compare_procs_only 1
source [file join [file dirname [info script]] rc_compare_global.tcl]

set out_dir [out_dir]
file delete {*}[glob -nocomplain -directory $out_dir routed_* rc_compare.rpt]

load_design [env_file RC_ROUTED_ODB]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# As the project's ECO stage extracts, with one set of rules for both corners
set spef_file $out_dir/routed_extracted.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow_home/platforms/asap7/rcx_patterns.rules
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
report_worst_slack -max
report_tns -max

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# The global endpoints first, each with its routed worst path
set endpoint_rows {}
foreach row [read_csv $out_dir/global_endpoints.csv {rank endpoint}] {
    set endpoint [dict get $row endpoint]
    set worst {}
    foreach path_end [find_timing_paths -to [lookup_pin $endpoint] -path_delay max -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1] {
        set routed [endpoint_row [dict get $row rank] $path_end]
        if {![llength $worst] || [lindex $routed 6] < [lindex $worst 6]} {
            set worst $routed
        }
    }
    if {![llength $worst]} {
        error "rc_compare: endpoint $endpoint has no setup path in the routed design"
    }
    lappend endpoint_rows $worst
}
write_csv $out_dir/routed_endpoints.csv [endpoint_columns] $endpoint_rows

# Then the routed design's own worst endpoints, to find those that routing
# made critical
write_csv $out_dir/routed_worst.csv [endpoint_columns] [worst_endpoints [llength $endpoint_rows]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Each global path is timed again through exactly its pins and transitions,
# so every stage has a routed counterpart. The routed worst path to the
# endpoint can differ and is in the endpoint table.
set global_stages [dict create]
foreach row [read_csv $out_dir/global_stages.csv {rank index pin transition}] {
    dict lappend global_stages [dict get $row rank] $row
}

set paths [dict create]
set path_rows {}
set stage_rows {}
foreach row [read_csv $out_dir/global_paths.csv {rank endpoint transition}] {
    set rank [dict get $row rank]
    set endpoint [dict get $row endpoint]
    if {![dict exists $global_stages $rank]} {
        error "rc_compare: global_stages.csv has no stage of path $rank"
    }
    set stages [dict get $global_stages $rank]
    set pins {}
    set through {}
    foreach stage $stages {
        if {[dict get $stage index] != [llength $pins]} {
            error "rc_compare: stages of path $rank in global_stages.csv are out of order"
        }
        lappend pins [dict get $stage pin]
        lappend through -[dict get $stage transition]_through [lookup_pin [dict get $stage pin]]
    }
    lset through 0 -[dict get [lindex $stages 0] transition]_from
    lset through end-1 -[dict get [lindex $stages end] transition]_to

    set path [parse_path [path_report {*}$through]]
    set routed_pins {}
    foreach stage [dict get $path stages] {
        lappend routed_pins [dict get $stage pin]
    }
    if {$routed_pins ne $pins} {
        error "rc_compare: routed path $rank to $endpoint does not pass the pins of the global path"
    }
    dict set paths $rank $path
    lappend path_rows [path_row $rank $endpoint [dict get $row transition] $path]
    lappend stage_rows {*}[stage_rows $rank $endpoint $path]
}
write_csv $out_dir/routed_paths.csv [path_columns] $path_rows
write_csv $out_dir/routed_stages.csv [stage_columns] $stage_rows

# ----------------------------------------------------------------------------
# Nets on the worst paths
# ----------------------------------------------------------------------------

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Length by layer (um), vias by cut layer and segments of a routed net
proc wire_geometry {net} {
    set db_net [sta::sta_to_db_net [lookup_net $net]]
    set wire [$db_net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        error "rc_compare: net $net has no detailed route"
    }
    set lengths [dict create]
    set vias [dict create]
    set segments {}

    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set point [$path_shape cget -point]
            set next_x [$point getX]
            set next_y [$point getY]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
            } elseif {[$shape isSegment]} {
                set layer [[$path_shape cget -layer] getName]
                set length [expr {double(abs($next_x - $x) + abs($next_y - $y)) / $::dbu}]
                if {[dict exists $lengths $layer]} {
                    set length [expr {[dict get $lengths $layer] + $length}]
                }
                dict set lengths $layer $length
                lappend segments [list $net $layer [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
                                      [expr {double($next_x) / $::dbu}] [expr {double($next_y) / $::dbu}]]
            } else {
                error "rc_compare: net $net has a wire shape that is neither segment nor via"
            }
            set x $next_x
            set y $next_y
        }
    }
    $iterator -delete
    $path -delete
    $path_shape -delete
    return [dict create lengths $lengths vias $vias segments $segments]
}

set nets [path_nets $paths]
set global_nets {}
foreach row [read_csv $out_dir/global_nets.csv {net}] {
    lappend global_nets [dict get $row net]
}
foreach net $global_nets {
    if {![dict exists $nets $net]} {
        error "rc_compare: net $net of global_nets.csv is not on the routed paths"
    }
}
if {[dict size $nets] != [llength $global_nets]} {
    error "rc_compare: the routed paths drive [dict size $nets] nets, global_nets.csv lists [llength $global_nets]"
}

set layers {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
        ROUTING {
            lappend layers [$layer getName]
        }
        CUT {
            lappend cuts [$layer getName]
        }
    }
}
set totals [spef_totals $spef_file $global_nets]

set net_rows {}
set segment_rows {}
foreach net $global_nets {
    set geometry [wire_geometry $net]
    set length 0.0
    set layer_lengths {}
    foreach layer $layers {
        set value 0.0
        if {[dict exists $geometry lengths $layer]} {
            set value [dict get $geometry lengths $layer]
        }
        set length [expr {$length + $value}]
        lappend layer_lengths [format %.3f $value]
    }
    set via_count 0
    set cut_counts {}
    foreach cut $cuts {
        set value 0
        if {[dict exists $geometry vias $cut]} {
            set value [dict get $geometry vias $cut]
        }
        incr via_count $value
        lappend cut_counts $value
    }
    set total [dict get $totals $net]
    lappend net_rows [list $net [dict get $nets $net driver] [dict get $nets $net fanout] \
                          [dict get $nets $net paths] [format %.3f $length] $via_count \
                          {*}$layer_lengths {*}$cut_counts \
                          [format %.3f [dict get $total res]] [format %.5f [dict get $total cap_ground]] \
                          [format %.5f [dict get $total cap_coupling]]]
    lappend segment_rows {*}[dict get $geometry segments]
}
set layer_columns {}
foreach layer $layers {
    lappend layer_columns ${layer}_um
}
set cut_columns {}
foreach cut $cuts {
    lappend cut_columns ${cut}_vias
}
write_csv $out_dir/routed_nets.csv \
    [list net driver fanout paths length_um vias {*}$layer_columns {*}$cut_columns \
         res_ohm cap_ground_ff cap_coupling_ff] \
    $net_rows
write_csv $out_dir/routed_segments.csv {net layer x0_um y0_um x1_um y1_um} $segment_rows

puts "rc_compare: [llength $endpoint_rows] endpoints, [dict size $paths] paths, [llength $global_nets] nets in $out_dir"
