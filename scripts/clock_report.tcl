# ----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay, skew and gated share of one corner
# ----------------------------------------------------------------------------

set failures {}
set report   {}
set figures  {}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc line {text} {
    global report
    lappend report $text
}

# One row of the table that clock_report_doc.py turns into doc/clock_report.rst
proc figure {name value} {
    global figures
    lappend figures $name $value
}

proc names {objects} {
    set result {}
    foreach object $objects {
        lappend result [get_full_name $object]
    }
    return $result
}

# Walks back from a clock net's driver through buffers, inverters and clock
# gates, and answers with the first regional gate met, "ungated" at the
# core_clk port, or "unknown" at any other cell. Every driver passed is kept
# for the parasitics check.
proc trace_region {net} {
    global net_region gate_region tree_buffers clock_driver

    set net_name [get_full_name $net]
    if {[info exists net_region($net_name)]} {
        return $net_region($net_name)
    }

    set region "unknown $net_name"
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set ports  [get_ports -quiet -of_objects $net -filter "direction==input"]
    foreach name [names [concat $driver $ports]] {
        set clock_driver($name) 1
    }
    if {"core_clk" in [names $ports]} {
        set region ungated
    } elseif {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        set region "unknown $cell_name"
        if {[info exists gate_region($cell_name)]} {
            set region $gate_region($cell_name)
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr tree_buffers
            set input [get_pins -of_objects $cell -filter "direction==input"]
            if {[llength $input] == 1} {
                set region [trace_region [get_nets -of_objects $input]]
            }
        } elseif {[get_property $cell is_clock_gate]} {
            set region [trace_region [get_nets -of_objects [clock_input $cell]]]
        }
    }
    set net_region($net_name) $region
    return $region
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    error "[get_full_name $cell] has no clock input"
}

# Late and early rise arrival of each clock pin. A pin that sees a second
# clock, or none, would be measured against the wrong edge, so it stops the
# report.
proc clock_arrivals {pins clock} {
    set rows {}
    set foreign 0
    foreach pin $pins {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[names [get_property $pin clocks]] ne $clock
            || ![string is double -strict $late]  || abs($late) > 1e9
            || ![string is double -strict $early] || abs($early) > 1e9} {
            incr foreign
            continue
        }
        lappend rows [list $pin $late $early]
    }
    if {$foreign} {
        error "$foreign $clock sinks see another clock or no arrival"
    }
    return $rows
}

# Count, min, max and mean in ps
proc spread {values} {
    if {![llength $values]} {
        return {0 - - -}
    }
    set sorted [lsort -real $values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [format %.1f [lindex $sorted 0]] \
        [format %.1f [lindex $sorted end]] [format %.1f $mean]]
}

if {[catch {

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach variable {CLOCK_DB CLOCK_CORNER CLOCK_OUT FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
}
set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
set out_dir  $::env(CLOCK_OUT)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

if {![dict exists {slow SS fast FF} $corner]} {
    error "corner '$corner' is neither slow nor fast"
}

# A table left by an earlier run must not stand in for this one
set table_name [file join $out_dir clock_$corner.tsv]
file delete $table_name

if {![file isfile $database]} {
    error "no database $database"
}
if {$spef ne "" && ![file isfile $spef]} {
    error "no SPEF $spef"
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Liberty, database and constraints
# ----------------------------------------------------------------------------

set_thread_count 4

suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

# One corner per run. With both corners loaded, OpenSTA mixes them in
# ctl_clk's source latency through the divider.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$macro.lib
}

read_db $database
source flow/scripts/settings.tcl

# func.sdc stands in for the flow SDC, which frees scan_en
set ::env(FLOW_SDC) flow/sdc/func.sdc
read_constraints

# Propagated ahead of the estimate, which leaves the nets of ideal clocks
# without wire
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A SPEF written for another database leaves the unmatched nets without
# wire, so a name that is not found stops the report
if {$spef ne ""} {
    sta::redirect_string_begin
    set spef_failed [catch {read_spef -corner $corner $spef} spef_message]
    set spef_output [sta::redirect_string_end]
    puts -nonewline $spef_output
    if {$spef_failed} {
        error $spef_message
    }
    if {[regexp {\[WARNING [A-Z]+-\d+\][^\n]*not found[^\n]*} $spef_output unmatched]} {
        error "$spef does not match the database: $unmatched"
    }
    set parasitics "SPEF $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Regional gates
# ----------------------------------------------------------------------------

set region_gates {
    shared  u_clk_rst.u_gate_shared.u_icg
    lnk6    u_clk_rst.u_gate_lnk6.u_icg
    lnk5    u_clk_rst.u_gate_lnk5.u_icg
    lnk2    u_clk_rst.u_gate_lnk2.u_icg
    ungated -
}
array set net_region   {}
array set gate_region  {}
array set clock_driver {}
set tree_buffers 0

# Gates by name
foreach {region gate} $region_gates {
    if {$gate ne "-"} {
        set cell [get_cells -quiet $gate]
        if {![llength $cell] || ![get_property $cell is_clock_gate]} {
            error "no clock gate $gate"
        }
        set gate_region($gate) $region
    }
}

# Every regional gate hangs on the ungated tree
foreach {region gate} $region_gates {
    if {$gate ne "-"} {
        set parent [trace_region [get_nets -of_objects [clock_input [get_cells $gate]]]]
        if {$parent ne "ungated"} {
            error "$gate is clocked from '$parent', not from the ungated tree"
        }
    }
}

# ----------------------------------------------------------------------------
# core_clk sinks
# ----------------------------------------------------------------------------

set sink_rows {}
set untraced  {}
foreach row [clock_arrivals [all_registers -clock core_clk -clock_pins] core_clk] {
    lassign $row pin late early

    # The divider is the source of ctl_clk and has its own root buffer, so it
    # is no leaf of the core_clk tree
    if {[string match u_clk_rst.u_div.* [get_full_name $pin]]} {
        continue
    }
    set region [trace_region [get_nets -of_objects $pin]]
    if {![dict exists $region_gates $region]} {
        lappend untraced "[get_full_name $pin] ($region)"
        continue
    }
    set memory [get_property [get_cells -of_objects $pin] is_memory]
    lappend sink_rows [list $region $memory $late $early [get_full_name $pin]]
}
if {[llength $untraced]} {
    error "[llength $untraced] core_clk sinks do not trace back to the core_clk port: [lrange $untraced 0 4]"
}

# A placed database without a tree has no clock buffers
if {$tree_buffers == 0} {
    error "no buffers or inverters on the core_clk tree of $database"
}

# ----------------------------------------------------------------------------
# Insertion by region
# ----------------------------------------------------------------------------

set sinks_name [file join $out_dir clock_${corner}_sinks.rpt]

line "pewaukee_rtwt clock report, corner $corner ($tag)"
line ""
line [format "%-12s %s" Database    $database]
line [format "%-12s %s" Parasitics  $parasitics]
line [format "%-12s %s" Constraints $::env(FLOW_SDC)]
line [format "%-12s %s" Sinks       $sinks_name]
line ""
line "core_clk insertion delay, rise arrival at the sink clock pin (ps)"
line ""
line [format "%-8s %-30s %6s %5s %9s %9s %9s %9s %9s" \
    Region Gate Sinks SRAMs "Late min" "Late max" "Late avg" "Skew" "Early min"]

figure corner      $corner
figure database    $database
figure parasitics  $parasitics
figure constraints $::env(FLOW_SDC)

set sinks_file [open $sinks_name w]
puts $sinks_file [format "%-8s %-5s %9s %9s  %s" Region SRAM Late Early Pin]

set sink_rows [lsort -index 2 -real -decreasing $sink_rows]
set all_late  {}
set all_early {}
set flops     0
set gated     0
set empty     {}
foreach {region gate} $region_gates {
    set late   {}
    set early  {}
    set pins   {}
    set memory 0
    foreach row $sink_rows {
        lassign $row row_region row_memory row_late row_early pin
        if {$row_region eq $region} {
            lappend late  $row_late
            lappend early $row_early
            lappend pins  $pin
            incr memory $row_memory
            puts $sinks_file [format "%-8s %-5s %9.1f %9.1f  %s" \
                $region [expr {$row_memory ? "yes" : "no"}] $row_late $row_early $pin]
        }
    }
    if {![llength $late]} {
        lappend empty $region
    }
    lassign [spread $late] count low high mean
    set skew [expr {$count ? [format %.1f [expr {$high - $low}]] : "-"}]
    line [format "%-8s %-30s %6d %5d %9s %9s %9s %9s %9s" \
        $region $gate $count $memory $low $high $mean $skew [lindex [spread $early] 1]]

    figure region.$region.gate         $gate
    figure region.$region.sinks        $count
    figure region.$region.srams        $memory
    figure region.$region.earliest     $low
    figure region.$region.latest       $high
    figure region.$region.skew         $skew
    figure region.$region.earliest_pin [lindex $pins end]
    figure region.$region.latest_pin   [lindex $pins 0]

    lappend all_late  {*}$late
    lappend all_early {*}$early
    incr flops [expr {$count - $memory}]
    if {$region ne "ungated"} {
        incr gated [expr {$count - $memory}]
    }
}
close $sinks_file

lassign [spread $all_late] count low high mean
set early_low [lindex [spread $all_early] 1]
set core_skew [format %.1f [expr {$high - $low}]]
line [format "%-8s %-30s %6d %5s %9s %9s %9s %9s %9s" all "" $count "" $low $high $mean $core_skew $early_low]

figure core.sinks    $count
figure core.earliest $low
figure core.latest   $high
figure core.skew     $core_skew

# Flops and SRAMs apart
set flop_late {}
set sram_late {}
foreach row $sink_rows {
    lassign $row row_region row_memory row_late
    if {$row_memory} {
        lappend sram_late $row_late
    } else {
        lappend flop_late $row_late
    }
}
line ""
line [format "%-8s %6s %9s %9s %9s" Sinks Count "Late min" "Late max" "Late avg"]
foreach {kind late} [list flops $flop_late srams $sram_late] {
    if {![llength $late]} {
        lappend empty "core_clk $kind"
    }
    lassign [spread $late] kind_count kind_low kind_high kind_mean
    line [format "%-8s %6d %9s %9s %9s" $kind $kind_count $kind_low $kind_high $kind_mean]
    figure core.$kind.count    $kind_count
    figure core.$kind.earliest $kind_low
    figure core.$kind.latest   $kind_high
}

# ----------------------------------------------------------------------------
# ctl_clk and link clocks
# ----------------------------------------------------------------------------

line ""
line "ctl_clk from the core_clk port through the divider, link clocks from their own ports (ps)"
line ""
line [format "%-18s %6s %9s %9s %9s %9s" Clock Sinks "Late min" "Late max" "Late avg" Skew]
foreach clock {ctl_clk lnk6_clk lnk5_clk lnk2_clk} {
    set late {}
    foreach row [clock_arrivals [all_registers -clock $clock -clock_pins] $clock] {
        lassign $row pin row_late
        lappend late $row_late
        trace_region [get_nets -of_objects $pin]
    }
    if {![llength $late]} {
        lappend empty $clock
    }
    set clock_spread($clock) [spread $late]
    lassign $clock_spread($clock) clock_count clock_low clock_high clock_mean
    set skew [expr {$clock_count ? [format %.1f [expr {$clock_high - $clock_low}]] : "-"}]
    line [format "%-18s %6d %9s %9s %9s %9s" $clock $clock_count $clock_low $clock_high $clock_mean $skew]

    figure $clock.sinks    $clock_count
    figure $clock.earliest $clock_low
    figure $clock.latest   $clock_high
    figure $clock.skew     $skew
}

# ctl_clk arrivals must hold the divider's source latency. The divider's
# reset copy (running, on the falling edge) shares the module, so the clock
# register is the one named after clk_out.
set divider_clock [get_pins -quiet u_clk_rst.u_div.clk_out*/CLK]
if {[llength $divider_clock] != 1} {
    error "no single divider register u_clk_rst.u_div.clk_out"
}
set divider_late [get_property $divider_clock arrival_max_rise]
if {[lindex $clock_spread(ctl_clk) 1] ne "-" && [lindex $clock_spread(ctl_clk) 1] <= $divider_late} {
    error "ctl_clk arrivals lack the source latency through the divider ([format %.1f $divider_late] ps at its clock pin)"
}
line [format "%-18s %6s %9s %9.1f" "core_clk at u_div" "" "" $divider_late]
figure divider.arrival [format %.1f $divider_late]

# ----------------------------------------------------------------------------
# Clock net parasitics
# ----------------------------------------------------------------------------

# A SPEF can leave nets out, and the clock tree would then be timed without
# wire. The divider and link ports reach the tree through the test clock
# muxes, whose inputs are added by hand.
foreach mux {ctl lnk6 lnk5 lnk2} {
    trace_region [get_nets -of_objects [get_pins u_clk_rst.u_mux_$mux.u_cell/A1]]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set bare_clock_nets {}
foreach entry [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $entry -> name] && [info exists clock_driver($name)]} {
        lappend bare_clock_nets $name
    }
}
line ""
line [format "%-30s %s" "Clock nets checked" [array size net_region]]
line [format "%-30s %s" "Clock drivers without RC" [llength $bare_clock_nets]]
if {[llength $bare_clock_nets]} {
    error "[llength $bare_clock_nets] clock drivers have no parasitics: [lrange $bare_clock_nets 0 4]"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Skew is taken between late arrivals. Late against early adds the 5%
# derate of both ends and is listed for reference only.
set derate_skew [format %.1f [expr {$high - $early_low}]]
set ctl_high    [lindex $clock_spread(ctl_clk) 2]

if {$flops == 0} {
    error "no core_clk flops"
}
set gated_share [format %.1f [expr {100.0 * $gated / $flops}]]

figure gated.flops $gated
figure gated.share $gated_share

line ""
line "Targets"
line ""
line [format "%-30s %10s %10s  %s" Target Limit Measured Result]
foreach {key target limit measured} [list \
    core_insertion "core_clk insertion delay" 350 $high \
    core_skew      "core_clk skew"            80  $core_skew \
    ctl_insertion  "ctl_clk insertion delay"  420 $ctl_high \
    gated_share    "gated core_clk flops"     85  $gated_share \
] {
    if {$key eq "gated_share"} {
        set met [expr {[string is double -strict $measured] && $measured >= $limit}]
        set limit_text  "$limit% min"
        set measured_text "$measured%"
    } else {
        set met [expr {[string is double -strict $measured] && $measured <= $limit}]
        set limit_text  "$limit ps"
        set measured_text "$measured ps"
    }
    if {!$met} {
        lappend failures $target
    }
    line [format "%-30s %10s %10s  %s" $target $limit_text $measured_text [expr {$met ? "pass" : "FAIL"}]]

    figure target.$key.limit    $limit
    figure target.$key.measured $measured
    figure target.$key.result   [expr {$met ? "pass" : "fail"}]
}
line [format "%-30s %10s %10s  %s" "core_clk skew, late to early" "" "$derate_skew ps" "reference"]
line [format "%-30s %10s %10s" "core_clk flops behind a gate" "" "$gated of $flops"]

foreach region $empty {
    lappend failures "no sinks in $region"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Written only when every figure is measured. A missed limit still writes
# it, so the document shows the miss.
if {![llength $empty]} {
    set channel [open $table_name.new w]
    foreach {name value} $figures {
        puts $channel "$name\t$value"
    }
    close $channel
    file rename -force $table_name.new $table_name
}

} message]} {
    lappend failures "error ($message)"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    set result "CLOCK FAIL [join $failures {, }]"
} else {
    set result "CLOCK PASS"
}
line ""
line $result

if {[info exists out_dir] && [info exists corner] && [file isdirectory $out_dir]} {
    if {[catch {
        set channel [open [file join $out_dir clock_$corner.rpt] w]
        puts $channel [join $report "\n"]
        close $channel
    } message]} {
        set result "CLOCK FAIL error ($message)"
        line $result
    }
}
puts [join $report "\n"]

if {$result ne "CLOCK PASS"} {
    exit 1
}
