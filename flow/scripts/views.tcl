# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block, one corner a session
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set view_dir   $build_dir/views
set report_dir $build_dir/reports
set corner     $::env(VIEW_CORNER)
file mkdir $view_dir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/final.odb
source flow/scripts/settings.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# This corner only. ASAP7 has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $view_dir/pewaukee_rtwt_$corner.spef
read_spef -corner $corner $view_dir/pewaukee_rtwt_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Functional mode without its port drivers. write_timing_model adds an input's
# driving cell into every arc from that input, the clock inputs too, where the
# top's own driver would be counted again.
set channel [open flow/sdc/func.sdc]
set text [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
    error "func.sdc: expected one set_driving_cell line"
}
set model_sdc $report_dir/6_views_${corner}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
set ::env(FLOW_SDC) $model_sdc
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# Measured with this corner alone, because a session with both corners loaded
# mixes them in a generated clock's latency
set mux_pin    [get_pins u_clk_rst.u_mux_ctl.u_cell/Y]
set out_pin    [sta::get_port_pin [get_ports ctl_clk_out]]
set ctl_clocks [all_registers -clock ctl_clk -clock_pins]

proc forward_figures {label} {
    upvar out_pin out_pin ctl_clocks ctl_clocks
    set out_late  [get_property $out_pin arrival_max_rise]
    set out_early [get_property $out_pin arrival_min_rise]
    set first 1e9
    set last -1e9
    foreach pin $ctl_clocks {
        set first [expr {min($first, [get_property $pin arrival_min_rise])}]
        set last  [expr {max($last, [get_property $pin arrival_max_rise])}]
    }
    return [format "%-22s %9.1f %9.1f %9.1f %9.1f %6d" $label $out_early $out_late \
        [expr {$first - $out_late}] [expr {$last - $out_early}] [llength $ctl_clocks]]
}

set figures [list [format "%-22s %9s %9s %9s %9s %6s" derate pin_early pin_late \
    flop_first flop_last flops]]
lappend figures [forward_figures "5% as in sign-off"]

# The timing model is written without derates, so its clocks are set up
# without them too
unset_timing_derate
lappend figures [forward_figures "none, as in the model"]

set channel [open $report_dir/6_views_${corner}_forward.rpt w]
puts $channel "ctl_clk_out at the $corner corner, rising edges, in ps from the core_clk edge at its"
puts $channel "pin. flop_first and flop_last give the ctl_clk register clock pins against the ctl_clk_out pin."
puts $channel [join $figures "\n"]
close $channel
puts [join $figures "\n"]

# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

# Index of the brace that closes the group starting at the given index
proc group_end {text start} {
    set depth 0
    for {set end [string first "\u007b" $text $start]} {$end < [string length $text]} {incr end} {
        set character [string index $text $end]
        if {$character eq "\u007b"} { incr depth }
        if {$character eq "\u007d" && [incr depth -1] == 0} {
            return $end
        }
    }
    error "unbalanced group at $start"
}

proc table_span {group table} {
    set start [string first "$table\(" $group]
    if {$start < 0} {
        error "no $table table in a ctl_clk_out arc"
    }
    set index_start  [expr {[string first {index_1("} $group $start] + 9}]
    set values_start [expr {[string first {values("} $group $start] + 8}]
    return [list $index_start [expr {[string first {"} $group $index_start] - 1}] \
                 $values_start [expr {[string first {"} $group $values_start] - 1}]]
}

proc table_at_load {group table load} {
    lassign [table_span $group $table] index_start index_end values_start values_end
    set index  [split [string map {" " ""} [string range $group $index_start $index_end]] ,]
    set values [split [string map {" " ""} [string range $group $values_start $values_end]] ,]
    set slope [expr {([lindex $values 1] - [lindex $values 0]) / ([lindex $index 1] - [lindex $index 0])}]
    return [expr {[lindex $values 0] + ($load - [lindex $index 0]) * $slope}]
}

proc shift_table {group table shift} {
    lassign [table_span $group $table] - - values_start values_end
    set shifted {}
    foreach value [split [string map {" " ""} [string range $group $values_start $values_end]] ,] {
        lappend shifted [format %.5f [expr {$value + $shift}]]
    }
    return [string replace $group $values_start $values_end [join $shifted {, }]]
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model relates a check or output arc only to a clock defined on a port,
# and ctl_clk is defined inside the block. For the model it is defined on the
# ctl_clk_out port as well, and its arcs are then moved to core_clk, whose
# rising edge starts every ctl_clk edge. Their delays already count from the
# core_clk edge at its pin, because ctl_clk's source latency is propagated.
set_load 0 [all_outputs]
set out_rise [get_property $out_pin arrival_max_rise]
set out_fall [expr {[get_property $out_pin arrival_max_fall] - 1250.0}]

# Shortest against longest clock-to-output of every output, for the min view
set output_spread [dict create]
foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set spread {}
    foreach edge {rise fall} {
        set late  [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        lappend spread [expr {[string is double -strict $late] ? $early - $late : 0.0}]
    }
    dict set output_spread [get_full_name $port] $spread
}

create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 \
    [list $mux_pin [get_ports ctl_clk_out]]
set_propagated_clock [get_clocks ctl_clk]

set lib_file $view_dir/pewaukee_rtwt_$corner.lib
write_timing_model -scene $corner -library_name pewaukee_rtwt_$corner $lib_file

# The model then gives ctl_clk_out arcs from itself. They are replaced by one
# arc from core_clk, keeping the driver's load tables, moved to the delays
# measured above.
set channel [open $lib_file]
set lib [read $channel]
close $channel

set pin_start [string first {pin("ctl_clk_out") } $lib]
regexp -start $pin_start {capacitance : ([0-9.]+);} $lib -> out_load
set groups {}
set search $pin_start
for {set count 0} {$count < 2} {incr count} {
    set start [string first {timing() } $lib $search]
    set end [group_end $lib $start]
    set group [string range $lib $start $end]
    if {![string match {*related_pin : "ctl_clk_out";*} $group]} {
        error "$lib_file: ctl_clk_out arc $count is not related to ctl_clk_out"
    }
    lappend groups [list $start $end $group]
    set search $end
}

# The two arcs come in either order from one session to the next
set first_start [lindex $groups 0 0]
set rising ""
foreach entry $groups {
    if {[string match {*timing_type : rising_edge;*} [lindex $entry 2]]} {
        set rising [lindex $entry 2]
    }
}
if {$rising eq ""} {
    error "$lib_file: no rising_edge arc on ctl_clk_out"
}
set arc [string map {{related_pin : "ctl_clk_out";} {related_pin : "core_clk";}} $rising]
set arc [shift_table $arc cell_rise [expr {$out_rise - [table_at_load $arc cell_rise $out_load]}]]
set arc [shift_table $arc cell_fall [expr {$out_fall - [table_at_load $arc cell_fall $out_load]}]]
lassign [lindex $groups 1] - last_end -
set lib [string replace $lib $first_start $last_end $arc]
set lib [string map {{related_pin : "ctl_clk_out";} {related_pin : "core_clk";}} $lib]

set channel [open $lib_file w]
puts $channel "/* [file tail $lib_file]: generated by flow/scripts/views.tcl (make views) from final.odb */"
puts -nonewline $channel $lib
close $channel

# The model gives each output one clock-to-output, the longest, which is
# optimistic for hold at the top. The min view moves each output's arc to its
# shortest path, measured above, and is read with read_liberty -min.
set position [string length $lib]
while {[set position [string last {timing_type : rising_edge;} $lib $position]] >= 0} {
    set pin_start [string last {pin("} $lib $position]
    set name [string range $lib [expr {$pin_start + 5}] [expr {[string first {"} $lib [expr {$pin_start + 5}]] - 1}]]
    set start [string last {timing() } $lib $position]
    set end [group_end $lib $start]
    if {![dict exists $output_spread $name]} {
        error "$lib_file: rising_edge arc on $name, which is not an output"
    }
    lassign [dict get $output_spread $name] rise_spread fall_spread
    set arc [string range $lib $start $end]
    set arc [shift_table $arc cell_rise $rise_spread]
    set arc [shift_table $arc cell_fall $fall_spread]
    set lib [string replace $lib $start $end $arc]
    set position $pin_start
}
set lib [string map [list "library (pewaukee_rtwt_$corner)" "library (pewaukee_rtwt_${corner}_min)"] $lib]

set channel [open $view_dir/pewaukee_rtwt_${corner}_min.lib w]
puts $channel "/* pewaukee_rtwt_${corner}_min.lib: generated by flow/scripts/views.tcl (make views) from final.odb */"
puts -nonewline $channel $lib
close $channel

# ----------------------------------------------------------------------------
# Port slack for the model check
# ----------------------------------------------------------------------------

# Each interface port is timed against its clock with no port delay, drive,
# load or uncertainty, and ctl_clk is divided by one, as the model's arcs on
# core_clk take it. views_lib_check.tcl times the model in the same way.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
unset_clock_uncertainty -setup -hold [all_clocks]
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 1 $mux_pin
set_propagated_clock [get_clocks ctl_clk]

set channel [open $report_dir/6_views_${corner}_ports.rpt w]
puts $channel [format "%-24s %-9s %12s %12s" port clock setup hold]
foreach {pattern clock} {axil_* core_clk desc_* core_clk retry_* core_clk quiet* core_clk
                         lnk6_* lnk6_clk lnk5_* lnk5_clk lnk2_* lnk2_clk} {
    set ports [get_ports $pattern -filter "name !~ *_clk && name !~ *_rst_n"]
    set_input_delay 0 -clock $clock [get_ports $ports -filter "direction == input"]
    set_output_delay 0 -clock $clock [get_ports $ports -filter "direction == output"]
    foreach port $ports {
        set pin [sta::get_port_pin $port]
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]

        # An input that reaches no cell reads zero slack here and none in the model
        set bterm [[[[ord::get_db] getChip] getBlock] findBTerm [get_full_name $port]]
        if {[[$bterm getNet] getITermCount] == 0} {
            set setup INF
            set hold  INF
        }
        puts $channel [format "%-24s %-9s %12s %12s" [get_full_name $port] $clock $setup $hold]
    }
}
close $channel

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/pewaukee_rtwt.lef.body
    set body [open $view_dir/pewaukee_rtwt.lef.body]
    set channel [open $view_dir/pewaukee_rtwt.lef w]
    puts $channel "# pewaukee_rtwt.lef: generated by flow/scripts/views.tcl (make views) from final.odb"
    fcopy $body $channel
    close $body
    close $channel
    file delete $view_dir/pewaukee_rtwt.lef.body
    write_verilog $view_dir/pewaukee_rtwt.v
}
