# ----------------------------------------------------------------------------
# views_lib_check.tcl
# Hand-off abstract and timing model read back at a top
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set view_dir   $build_dir/views
set report_dir $build_dir/reports
set corner     $::env(VIEW_CORNER)
set lib_file   [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$view_dir/pewaukee_rtwt_$corner.lib"}]
set min_file   [expr {[info exists ::env(VIEW_LIB_MIN)] ? $::env(VIEW_LIB_MIN) : "$view_dir/pewaukee_rtwt_${corner}_min.lib"}]
set report     $report_dir/6_views_${corner}_lib_check.rpt
set tolerance  1.0
file delete $report

# ----------------------------------------------------------------------------
# Abstract and model
# ----------------------------------------------------------------------------

# Any warning while the views are read fails the check
sta::redirect_string_begin
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/pewaukee_rtwt.lef
read_liberty -max $lib_file
read_liberty -min $min_file
set output [sta::redirect_string_end]
puts -nonewline $output
if {[regexp {\[WARNING [^\n]*|Warning[^\n]*} $output warning]} {
    error "reading the views: $warning"
}

set lef_pins {}
set supply_pins {}
foreach mterm [[[ord::get_db] findMaster pewaukee_rtwt] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
    } else {
        lappend lef_pins [$mterm getName]
    }
}

# ----------------------------------------------------------------------------
# Top with one instance
# ----------------------------------------------------------------------------

# The top repeats the delivered netlist's port list and connects each port
# to the pin of the same name
set channel [open $view_dir/pewaukee_rtwt.v]
set declarations {}
set connections {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    } elseif {[llength $declarations]} {
        break
    }
}
close $channel

set top_file $report_dir/6_views_${corner}_top.v
set channel [open $top_file w]
puts $channel "module pewaukee_top ([join [lmap connection $connections {string range [lindex [split $connection (] 1] 0 end-1}] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  pewaukee_rtwt u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $top_file
link_design pewaukee_top

set lib_pins {}
foreach pin [get_pins u_block/*] {
    set name [get_property $pin lib_pin_name]
    if {$name ni $supply_pins} {
        lappend lib_pins $name
    }
}
set missing [list]
foreach name $lef_pins {
    if {$name ni $lib_pins} { lappend missing "$name (LEF only)" }
}
foreach name $lib_pins {
    if {$name ni $lef_pins} { lappend missing "$name (Liberty only)" }
}
if {[llength $missing]} {
    error "LEF and Liberty pins differ: [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------------
# Clocks and ports, as in the block's own session
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1250   [get_ports core_clk]
create_clock -name lnk6_clk -period 1562.5 [get_ports lnk6_clk]
create_clock -name lnk5_clk -period 3125   [get_ports lnk5_clk]
create_clock -name lnk2_clk -period 6250   [get_ports lnk2_clk]
set_propagated_clock [all_clocks]

set channel [open $report_dir/6_views_${corner}_ports.rpt]
gets $channel
set reference [dict create]
while {[gets $channel line] >= 0} {
    lassign $line port clock setup hold
    dict set reference $port [list $clock $setup $hold]
}
close $channel

dict for {port values} $reference {
    lassign $values clock
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# A port whose model slack is better than the block's by more than the
# tolerance fails, and so does a timed port that the model leaves untimed
set lines {}
set failures 0
set compared 0
set worst_setup 0.0
set worst_hold  0.0
set least_setup 0.0
set least_hold  0.0
dict for {port values} $reference {
    lassign $values clock reference_setup reference_hold
    set pin [sta::get_port_pin [get_ports $port]]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    foreach check {setup hold} {
        set model [set $check]
        set block [set reference_$check]
        if {$block eq "INF" && $model eq "INF"} continue
        if {$block eq "INF" || $model eq "INF"} {
            lappend lines [format "%-24s %-5s block %10s model %10s  FAIL" $port $check $block $model]
            incr failures
            continue
        }
        incr compared
        set difference [expr {$model - $block}]
        if {$check eq "setup"} {
            set worst_setup [expr {max($worst_setup, $difference)}]
            set least_setup [expr {min($least_setup, $difference)}]
        } else {
            set worst_hold [expr {max($worst_hold, $difference)}]
            set least_hold [expr {min($least_hold, $difference)}]
        }
        if {$difference > $tolerance} {
            lappend lines [format "%-24s %-5s block %10.2f model %10.2f  FAIL" $port $check $block $model]
            incr failures
        }
    }
}

# The forwarded clock leaves at the delay measured on the block
set forward [get_property [get_pins u_block/ctl_clk_out] arrival_max_rise]
set channel [open $report_dir/6_views_${corner}_forward.rpt]
set measured ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^none, as in the model\s+\S+\s+(\S+)} $line -> measured]} break
}
close $channel
if {$measured eq ""} {
    error "6_views_${corner}_forward.rpt: no figure for the model"
}
if {$forward eq "INF" || abs($forward - $measured) > $tolerance} {
    lappend lines [format "ctl_clk_out arrival %s ps against %.1f ps on the block  FAIL" $forward $measured]
    incr failures
}

set channel [open $report w]
puts $channel "[file tail $lib_file] and [file tail $min_file] at a top with one instance, against the block at the $corner corner"
puts $channel [format "pins %d in the LEF and in the Liberty, no warning while read" [llength $lef_pins]]
puts $channel [format "port checks compared %d, model slack less the block's from %.2f to %.2f ps (setup) and %.2f to %.2f ps (hold)" \
    $compared $least_setup $worst_setup $least_hold $worst_hold]
puts $channel [format "ctl_clk_out arrival %.2f ps, %.2f ps on the block" $forward $measured]
puts $channel [join $lines "\n"]
puts $channel [expr {$failures ? "LIB CHECK FAIL, $failures findings" : "LIB CHECK PASS"}]
close $channel

puts [exec cat $report]
if {$failures} {
    error "the timing model disagrees with the block, see $report"
}
