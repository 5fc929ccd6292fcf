# ----------------------------------------------------------------------------
# rc_compare_global.tcl
# Setup paths and wire estimate at global route
# ----------------------------------------------------------------------------

package require csv

set scene          slow
set endpoint_count 200
set path_count     20
foreach {name variable} {RC_ENDPOINT_COUNT endpoint_count RC_PATH_COUNT path_count} {
    if {[info exists ::env($name)]} {
        if {![string is integer -strict $::env($name)] || $::env($name) < 1} {
            error "rc_compare: $name must be a positive count, not '$::env($name)'"
        }
        set $variable $::env($name)
    }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# rc_compare_routed.tcl sources this file for these procedures alone

proc env_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "rc_compare: environment variable $name is not set"
    }
    if {![file isfile $::env($name)]} {
        error "rc_compare: $name names no file: $::env($name)"
    }
    return $::env($name)
}

proc out_dir {} {
    if {![info exists ::env(RC_OUT)] || $::env(RC_OUT) eq ""} {
        error "rc_compare: environment variable RC_OUT is not set"
    }
    file mkdir $::env(RC_OUT)
    return $::env(RC_OUT)
}

proc project_mode {} {
    return [expr {[info exists ::env(RC_PROJECT)] && $::env(RC_PROJECT) eq "1"}]
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Database names keep the backslashes of escaped brackets, and STA names
# have none, so every name is compared without them
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc lookup_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "rc_compare: no pin or port $name in the design"
    }
    return $pin
}

proc lookup_net {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        error "rc_compare: no net $name in the design"
    }
    return $net
}

proc write_csv {file header rows} {
    set channel [open $file w]
    puts $channel [csv::join $header]
    foreach row $rows {
        if {[llength $row] != [llength $header]} {
            close $channel
            error "rc_compare: row of [llength $row] fields for [llength $header] columns in $file"
        }
        puts $channel [csv::join $row]
    }
    close $channel
}

proc read_csv {file columns} {
    if {![file isfile $file]} {
        error "rc_compare: no file $file"
    }
    set channel [open $file]
    set header [csv::split [gets $channel]]
    foreach column $columns {
        if {$column ni $header} {
            close $channel
            error "rc_compare: $file has no column $column"
        }
    }
    set rows {}
    while {[gets $channel line] >= 0} {
        set fields [csv::split $line]
        if {[llength $fields] != [llength $header]} {
            close $channel
            error "rc_compare: line of [llength $fields] fields in $file: $line"
        }
        set row [dict create]
        foreach column $header value $fields {
            dict set row $column $value
        }
        lappend rows $row
    }
    close $channel
    if {![llength $rows]} {
        error "rc_compare: $file has no rows"
    }
    return $rows
}

# Libraries, database, RC and constraints, as the project's route stages
# load them or, outside the project, from the platform itself
proc load_design {odb} {
    if {[project_mode]} {
        if {[info exists ::env(RC_SDC)]} {
            set ::env(FLOW_SDC) $::env(RC_SDC)
        }
        foreach name {FLOW_HOME FLOW_SDC} {
            if {![info exists ::env($name)]} {
                error "rc_compare: $name must be set to run inside the project"
            }
        }
        set ::flow_home $::env(FLOW_HOME)
        uplevel #0 {source flow/scripts/libraries.tcl}
        read_db $odb
        uplevel #0 {source flow/scripts/settings.tcl}
        set ::clock_tree_built 1
        read_constraints
    } else {
        set ::flow_home /opt/orfs/flow
        if {[info exists ::env(FLOW_HOME)]} {
            set ::flow_home $::env(FLOW_HOME)
        }
        set lib_dir $::flow_home/platforms/asap7/lib/NLDM
        suppress_message STA 1111
        suppress_message STA 1212
        suppress_message STA 1140
        define_corners slow fast
        foreach {corner tag} {slow SS fast FF} {
            foreach vt {LVT RVT SLVT} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            }
        }
        read_db $odb
        source $::flow_home/platforms/asap7/setRC.tcl
        set_routing_layers -signal M2-M7 -clock M4-M7
        read_sdc [env_file RC_SDC]
    }
    set_propagated_clock [all_clocks]

    # Limited because a production route runs on the same machine
    set_thread_count 4
}

proc endpoint_columns {} {
    return {rank endpoint transition startpoint launch_clock capture_clock slack_ps arrival_ps required_ps
        capture_latency_ps skew_ps}
}

# Every value is taken from the path end at once, because the next timing
# command can free it
proc endpoint_row {rank path_end} {
    return [list $rank [get_full_name [$path_end pin]] \
                [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}] \
                [get_full_name [get_property $path_end startpoint]] \
                [clock_name [get_property $path_end startpoint_clock]] [clock_name [$path_end target_clk]] \
                [ps [$path_end slack]] [ps [$path_end data_arrival_time]] [ps [$path_end data_required_time]] \
                [ps [$path_end target_clk_delay]] [ps [$path_end clk_skew]]]
}

# The worst setup endpoints, each once with its worst path group, in order
# of slack
proc worst_endpoints {count} {
    set endpoints [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes $::scene -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack] {
        set row [endpoint_row 0 $path_end]
        set endpoint [lindex $row 1]
        if {![dict exists $endpoints $endpoint] || [lindex $row 6] < [lindex [dict get $endpoints $endpoint] 6]} {
            dict set endpoints $endpoint $row
        }
    }
    if {![dict size $endpoints]} {
        error "rc_compare: no constrained setup endpoint at scene $::scene"
    }
    set rows {}
    set rank 0
    foreach row [lrange [lsort -real -index 6 [dict values $endpoints]] 0 [expr {$count - 1}]] {
        lset row 0 [incr rank]
        lappend rows $row
    }
    return $rows
}

# The worst setup path to each endpoint named in a file, in the file's order
proc named_endpoints {file} {
    set rows {}
    set rank 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        incr rank
        set worst {}
        foreach path_end [find_timing_paths -to [lookup_pin $name] -path_delay max -scenes $::scene \
                              -group_path_count 1 -endpoint_path_count 1] {
            set row [endpoint_row $rank $path_end]
            if {![llength $worst] || [lindex $row 6] < [lindex $worst 6]} {
                set worst $row
            }
        }
        if {![llength $worst]} {
            close $channel
            error "rc_compare: endpoint $name has no setup path"
        }
        lappend rows $worst
    }
    close $channel
    if {![llength $rows]} {
        error "rc_compare: $file names no endpoint"
    }
    return $rows
}

proc path_report {args} {
    sta::redirect_string_begin
    set failed [catch {
        report_checks -path_delay max -scenes $::scene -format full -digits 3 \
            -fields {input_pin net cap slew fanout} -group_path_count 1 -endpoint_path_count 1 {*}$args
    } message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# A full report_checks path, as printed with the fields above, becomes a
# dict of its stages and of the clock terms on each side. The terms and the
# stage delays must add up to the printed arrival and required times.
proc parse_path {text} {
    set number {-?[0-9]+\.[0-9]+}
    set side header
    set stages {}
    set launch [dict create edge 0.0 latency 0.0 input_delay 0.0]
    set capture [dict create edge 0.0 latency 0.0 crpr 0.0 uncertainty 0.0 setup 0.0 output_delay 0.0]
    set net ""
    set arrival ""
    set required ""
    set slack ""

    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [regexp {^-+$} $line]} {
            continue
        }
        if {$side eq "header"} {
            if {[regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} {
                set side arrival
            } elseif {[string match "No paths found*" $line]} {
                error "rc_compare: no path found"
            } elseif {![regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene): |^\s+\(} $line]} {
                error "rc_compare: path header line not understood: $line"
            }
            continue
        }

        if {[regexp "^\\s*($number)\\s+data (arrival|required) time$" $line -> time which]} {
            if {$side eq "arrival" && $which eq "arrival"} {
                set arrival $time
                set side required
            } elseif {$side eq "required" && $which eq "required"} {
                set required $time
                set side summary
            } elseif {$side ne "summary"} {
                error "rc_compare: $which time out of place: $line"
            }
            continue
        }
        if {$side eq "summary"} {
            if {![regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
                error "rc_compare: path summary line not understood: $line"
            }
            continue
        }

        if {$side eq "arrival"} {
            set terms $launch
        } else {
            set terms $capture
        }
        if {[regexp "^\\s*($number)\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)$" $line -> delay]} {
            dict set terms edge $delay
        } elseif {[regexp "^\\s*($number)\\s+$number\\s+clock (network delay \\((propagated|ideal)\\)|source latency)$" $line -> delay]} {
            dict set terms latency [expr {[dict get $terms latency] + $delay}]
        } elseif {$side eq "arrival" && [regexp "^\\s*($number)\\s+$number\\s+\[\\^v\] input external delay$" $line -> delay]} {
            dict set terms input_delay $delay
        } elseif {$side eq "required" && [regexp "^\\s*($number)\\s+$number\\s+(clock reconvergence pessimism|clock uncertainty|library setup time|output external delay)$" $line -> delay label]} {
            set key [dict get {
                "clock reconvergence pessimism" crpr
                "clock uncertainty"             uncertainty
                "library setup time"            setup
                "output external delay"         output_delay
            } $label]
            dict set terms $key $delay
        } elseif {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
            if {$side ne "arrival" || ![llength $stages] || [dict get [lindex $stages end] fanout] eq ""} {
                error "rc_compare: net line without a driver above it: $line"
            }
            set stage [lindex $stages end]
            dict set stage net $net
            lset stages end $stage
        } elseif {[regexp {^\s*([-0-9. ]+?)\s+([\^v]) (\S+) \(([^()]+)\)$} $line -> numbers edge pin cell]} {
            set values [regexp -all -inline {\S+} $numbers]
            foreach value $values {
                if {![string is double -strict $value]} {
                    error "rc_compare: path line not understood: $line"
                }
            }
            set transition [expr {$edge eq "^" ? "rise" : "fall"}]
            if {$side eq "required" && [llength $values] == 1} {
                # capture clock pin
            } elseif {$side eq "arrival" && [llength $values] == 5} {
                lassign $values fanout cap slew delay time
                set kind [expr {[llength $stages] ? "cell" : "start"}]
                lappend stages [dict create pin $pin transition $transition cell $cell net "" kind $kind \
                                    fanout $fanout cap $cap slew $slew delay $delay time $time]
                set net ""
            } elseif {$side eq "arrival" && [llength $values] == 3} {
                lassign $values slew delay time
                set kind [expr {[llength $stages] ? "net" : "start"}]
                lappend stages [dict create pin $pin transition $transition cell $cell net $net kind $kind \
                                    fanout "" cap "" slew $slew delay $delay time $time]
            } else {
                error "rc_compare: path line not understood: $line"
            }
        } else {
            error "rc_compare: path line not understood: $line"
        }
        if {$side eq "arrival"} {
            set launch $terms
        } else {
            set capture $terms
        }
    }

    if {$arrival eq "" || $required eq "" || $slack eq "" || ![llength $stages]} {
        error "rc_compare: path report incomplete (arrival '$arrival', required '$required', slack '$slack')"
    }

    # Each printed value is rounded to 1 fs
    set sum 0.0
    dict for {key value} $launch {
        set sum [expr {$sum + $value}]
    }
    foreach stage $stages {
        set sum [expr {$sum + [dict get $stage delay]}]
    }
    if {abs($sum - $arrival) > 0.001 * ([llength $stages] + 4)} {
        error "rc_compare: stage delays add up to $sum, the report says arrival $arrival"
    }
    set sum 0.0
    dict for {key value} $capture {
        set sum [expr {$sum + $value}]
    }
    if {abs($sum - $required) > 0.01} {
        error "rc_compare: clock terms add up to $sum, the report says required $required"
    }

    return [dict create stages $stages launch $launch capture $capture \
                arrival $arrival required $required slack $slack]
}

proc path_columns {} {
    return {rank endpoint transition startpoint launch_edge_ps launch_latency_ps input_delay_ps
        capture_edge_ps capture_latency_ps crpr_ps uncertainty_ps setup_ps output_delay_ps
        arrival_ps required_ps slack_ps}
}

proc path_row {rank endpoint transition path} {
    set row [list $rank $endpoint $transition [dict get [lindex [dict get $path stages] 0] pin]]
    foreach {side key} {launch edge launch latency launch input_delay capture edge capture latency
        capture crpr capture uncertainty capture setup capture output_delay} {
        lappend row [format %.3f [dict get $path $side $key]]
    }
    return [concat $row [list [dict get $path arrival] [dict get $path required] [dict get $path slack]]]
}

proc stage_columns {} {
    return {rank endpoint index pin transition cell net kind fanout cap_ff slew_ps delay_ps arrival_ps}
}

proc stage_rows {rank endpoint path} {
    set rows {}
    set index 0
    foreach stage [dict get $path stages] {
        lappend rows [list $rank $endpoint $index [dict get $stage pin] [dict get $stage transition] \
                          [dict get $stage cell] [dict get $stage net] [dict get $stage kind] \
                          [dict get $stage fanout] [dict get $stage cap] [dict get $stage slew] \
                          [dict get $stage delay] [dict get $stage time]]
        incr index
    }
    return $rows
}

# Nets driven on the paths, with the driver and fanout that the report shows
proc path_nets {paths} {
    set nets [dict create]
    dict for {rank path} $paths {
        foreach stage [dict get $path stages] {
            set net [dict get $stage net]
            if {$net eq "" || [dict get $stage fanout] eq ""} {
                continue
            }
            if {[dict exists $nets $net]} {
                dict set nets $net paths [expr {[dict get $nets $net paths] + 1}]
            } else {
                dict set nets $net [dict create driver [dict get $stage pin] fanout [dict get $stage fanout] paths 1]
            }
        }
    }
    return $nets
}

# Total resistance (ohm), ground and coupling capacitance (fF) of the named
# nets in a SPEF file
proc spef_totals {file names} {
    if {![file isfile $file]} {
        error "rc_compare: no SPEF file $file"
    }
    set wanted [dict create]
    foreach name $names {
        dict set wanted [plain_name $name] 1
    }
    set units [dict create OHM 1.0 KOHM 1000.0 FF 1.0 PF 1000.0]
    set name_map [dict create]
    set totals [dict create]
    set section ""
    set net ""
    set r_scale ""
    set c_scale ""

    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "*"} {
            if {$net eq ""} {
                continue
            }
            set fields [regexp -all -inline {\S+} $line]
            if {$section eq "CAP" && [llength $fields] == 3} {
                dict set totals $net cap_ground [expr {[dict get $totals $net cap_ground] + [lindex $fields 2] * $c_scale}]
            } elseif {$section eq "CAP" && [llength $fields] == 4} {
                dict set totals $net cap_coupling [expr {[dict get $totals $net cap_coupling] + [lindex $fields 3] * $c_scale}]
            } elseif {$section eq "RES" && [llength $fields] == 4} {
                dict set totals $net res [expr {[dict get $totals $net res] + [lindex $fields 3] * $r_scale}]
            } elseif {$section ne "CONN" && [llength $fields]} {
                close $channel
                error "rc_compare: SPEF line not understood in $file: $line"
            }
            continue
        }

        set fields [regexp -all -inline {\S+} $line]
        set keyword [lindex $fields 0]
        if {$section eq "NAME_MAP" && [regexp {^\*[0-9]+$} $keyword]} {
            set name [plain_name [lindex $fields 1]]
            if {[dict exists $wanted $name]} {
                dict set name_map $keyword $name
            }
            continue
        }
        switch -- $keyword {
            *R_UNIT - *C_UNIT {
                set unit [string toupper [lindex $fields 2]]
                if {![dict exists $units $unit]} {
                    close $channel
                    error "rc_compare: SPEF unit not understood in $file: $line"
                }
                set scale [expr {[lindex $fields 1] * [dict get $units $unit]}]
                if {$keyword eq "*R_UNIT"} {
                    set r_scale $scale
                } else {
                    set c_scale $scale
                }
            }
            *NAME_MAP {
                set section NAME_MAP
            }
            *D_NET {
                if {$r_scale eq "" || $c_scale eq ""} {
                    close $channel
                    error "rc_compare: $file gives no R or C unit before its first net"
                }
                set name [lindex $fields 1]
                if {[dict exists $name_map $name]} {
                    set name [dict get $name_map $name]
                }
                set name [plain_name $name]
                set section ""
                set net ""
                if {[dict exists $totals $name]} {
                    close $channel
                    error "rc_compare: net $name appears twice in $file"
                }
                if {[dict exists $wanted $name]} {
                    set net $name
                    dict set totals $net [dict create res 0.0 cap_ground 0.0 cap_coupling 0.0]
                }
            }
            *CONN - *CAP - *RES {
                set section [string range $keyword 1 end]
            }
            *END {
                set section ""
                set net ""
            }
            default {
                if {$net ne "" && $section ne "CONN"} {
                    close $channel
                    error "rc_compare: SPEF line not understood in $file: $line"
                }
            }
        }
    }
    close $channel

    foreach name [dict keys $wanted] {
        if {![dict exists $totals $name]} {
            error "rc_compare: net $name is not in $file"
        }
    }
    return $totals
}

if {[info exists rc_compare_procs_only]} {
    return
}

# ----------------------------------------------------------------------------
# Design and estimate
# ----------------------------------------------------------------------------

# A run that stops must leave no table of an earlier run behind, and the
# routed tables belong to the global ones that they were made from
set out_dir [out_dir]
file delete {*}[glob -nocomplain -directory $out_dir global_* routed_* rc_compare.rpt]

load_design [env_file RC_GLOBAL_ODB]
set guide_file [env_file RC_GUIDES]

# The estimate takes the routes that the database holds. The guide file is
# read only as text further down: after read_guides the estimate differs from
# the one made during global route (GRT-0008). The estimate is written as
# one SPEF a scene, named with the scene before the extension.
set spef_file $out_dir/global_estimate_$scene.spef
file delete $spef_file
estimate_parasitics -global_routing -spef_file $out_dir/global_estimate.spef
if {![file isfile $spef_file]} {
    error "rc_compare: estimate_parasitics wrote no $spef_file"
}
report_worst_slack -max
report_tns -max

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# RC_ENDPOINTS names a file of endpoint pins, one a line, to follow in place
# of the estimate's worst ones: for instance the routed design's worst
# endpoints (routed_worst.csv of an earlier comparison), which the estimate
# did not find critical
if {[info exists ::env(RC_ENDPOINTS)] && $::env(RC_ENDPOINTS) ne ""} {
    set endpoint_rows [named_endpoints [env_file RC_ENDPOINTS]]
} else {
    set endpoint_rows [worst_endpoints $endpoint_count]
    if {[llength $endpoint_rows] < $endpoint_count} {
        puts "rc_compare: the design has [llength $endpoint_rows] setup endpoints, fewer than $endpoint_count"
    }
}
write_csv $out_dir/global_endpoints.csv [endpoint_columns] $endpoint_rows

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set paths [dict create]
set path_rows {}
set stage_rows {}
foreach row [lrange $endpoint_rows 0 [expr {$path_count - 1}]] {
    lassign $row rank endpoint transition startpoint
    # A named endpoint's path is held to its worst start point, since a
    # path under another exception to the same pin may be reported first
    set through {}
    if {[info exists ::env(RC_ENDPOINTS)] && $::env(RC_ENDPOINTS) ne ""} {
        set through [list -through [lookup_pin $startpoint]]
    }
    set text [path_report {*}$through -${transition}_to [lookup_pin $endpoint]]
    set path [parse_path $text]
    if {[dict get [lindex [dict get $path stages] end] pin] ne $endpoint} {
        error "rc_compare: path $rank does not end at $endpoint"
    }
    if {abs([dict get $path slack] - [lindex $row 6]) > 0.01} {
        error "rc_compare: path $rank slack [dict get $path slack] differs from endpoint slack [lindex $row 6]"
    }
    dict set paths $rank $path
    lappend path_rows [path_row $rank $endpoint $transition $path]
    lappend stage_rows {*}[stage_rows $rank $endpoint $path]
}
write_csv $out_dir/global_paths.csv [path_columns] $path_rows
write_csv $out_dir/global_stages.csv [stage_columns] $stage_rows

# ----------------------------------------------------------------------------
# Nets on the worst paths
# ----------------------------------------------------------------------------

set nets [path_nets $paths]
set net_objects {}
foreach net [dict keys $nets] {
    lappend net_objects [lookup_net $net]
}

# Global route length by layer, from the routes that the estimate used
set length_file $out_dir/global_wire_length.txt
file delete $length_file
report_wire_length -net $net_objects -global_route -verbose -file $length_file
set channel [open $length_file]
set header [regexp -all -inline {\S+} [gets $channel]]
if {[lrange $header 0 4] ne {tool net total_wl #pins #vias}} {
    close $channel
    error "rc_compare: header of $length_file not understood: $header"
}
set layers {}
foreach column [lrange $header 5 end] {
    if {![regexp {^(\S+)_wl$} $column -> layer]} {
        close $channel
        error "rc_compare: column $column of $length_file not understood"
    }
    lappend layers $layer
}
set routes [dict create]
while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "grt:" || [llength $fields] != [llength $header]} {
        close $channel
        error "rc_compare: line of $length_file not understood: $line"
    }
    dict set routes [plain_name [lindex $fields 1]] [lrange $fields 2 end]
}
close $channel

set totals [spef_totals $spef_file [dict keys $nets]]

set net_rows {}
dict for {net info} $nets {
    if {![dict exists $routes $net]} {
        error "rc_compare: net $net has no global route"
    }
    set total [dict get $totals $net]
    lappend net_rows [list $net [dict get $info driver] [dict get $info fanout] [dict get $info paths] \
                          {*}[dict get $routes $net] \
                          [format %.3f [dict get $total res]] [format %.5f [dict get $total cap_ground]] \
                          [format %.5f [dict get $total cap_coupling]]]
}
set layer_columns {}
foreach layer $layers {
    lappend layer_columns ${layer}_um
}
write_csv $out_dir/global_nets.csv \
    [list net driver fanout paths length_um pins vias {*}$layer_columns res_ohm cap_ground_ff cap_coupling_ff] \
    $net_rows

# ----------------------------------------------------------------------------
# Route guides
# ----------------------------------------------------------------------------

# Guide file nets are a name line and a block of "x0 y0 x1 y1 layer" lines
# in parentheses
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set guide_rows {}
set found [dict create]
set channel [open $guide_file]
set net ""
set inside 0
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {$line eq "("} {
        set inside 1
    } elseif {$line eq ")"} {
        set inside 0
        set net ""
    } elseif {!$inside} {
        set net [plain_name $line]
        if {[dict exists $nets $net]} {
            dict set found $net 1
        } else {
            set net ""
        }
    } elseif {$net ne ""} {
        if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
            close $channel
            error "rc_compare: guide line not understood in $guide_file: $line"
        }
        lappend guide_rows [list $net $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
}
close $channel
foreach net [dict keys $nets] {
    if {![dict exists $found $net]} {
        error "rc_compare: net $net has no guide in $guide_file"
    }
}
write_csv $out_dir/global_guides.csv {net layer x0_um y0_um x1_um y1_um} $guide_rows

puts "rc_compare: [llength $endpoint_rows] endpoints, [dict size $paths] paths, [dict size $nets] nets in $out_dir"
