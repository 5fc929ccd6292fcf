# ----------------------------------------------------------------------------
# eco_skew.tcl
# Third ECO round: slew splits, repeaters and capture clock delays on the
# second round's database
# ----------------------------------------------------------------------------

# The first two rounds (eco.tcl) have made every cell of the worst setup
# paths as fast as its threshold voltage and strength allow. What the second
# round's reroute leaves is repaired here by three edits that need new wires,
# which eco_apply.tcl makes and routes:
#  - a net whose loads lie over the slew limit has those loads split off
#    onto a buffer at their centroid;
#  - a load pin of those setup paths behind a long, resistive wire gets a
#    repeater at the wire's midpoint;
#  - a register that ends a setup miss, whose clock arrives ahead of its
#    launching registers' on the paths of the lnk scoreboards' read counters
#    into u_ba_recon's bitmap, gets a delay buffer in front of its clock pin
#    (useful skew), kept where the paths that it launches and the hold
#    paths into it keep their margins.
# No threshold voltage is swapped in this round, so the swap list is empty.

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
foreach name {ECO_INPUT ECO_PREFIX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_skew: $name is not set"
    }
}
set eco_input  $::env(ECO_INPUT)
set eco_prefix $::env(ECO_PREFIX)
file mkdir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/$eco_input
source flow/scripts/settings.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count 8

# The margins of eco.tcl: hold at the fast corner, in ps
set eco_hold_target 6.0

# ASAP7 has one set of extraction rules, read at both corners
define_process_corner -ext_model_index 0 X
set spef $build_dir/${eco_prefix}_before.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_slack {name} {
    sta::redirect_file_begin $::report_dir/$name.rpt
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_design_area
    sta::redirect_file_end
}
report_slack ${eco_prefix}_before
foreach corner {slow fast} {
    report_check_types -max_slew -violators -scenes $corner > $report_dir/${eco_prefix}_slew_${corner}_before.rpt
}

set swap_file [open $build_dir/${eco_prefix}_swaps.txt w]
close $swap_file
set edit_file [open $build_dir/${eco_prefix}_edits.txt w]

proc pin_by_name {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "eco_skew: no single pin $name"
    }
    return $pin
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Input pins within 10 ps of the 320 ps limit at either corner, as in
# eco.tcl, have their net's loads over 260 ps split off (slew_split.tcl)
source flow/scripts/slew_split.tcl
set slew_select [expr {$slew_limit - 10.0}]
set slew_goal   [expr {$slew_limit - 60.0}]
set slew_splits [slew_split $edit_file $slew_select $slew_goal]

# ----------------------------------------------------------------------------
# Capture clock delays
# ----------------------------------------------------------------------------

# The second round's final extraction read -22.6 ps on
# u_link_cdc_lnk5.beat_read_bin[2] to u_ba_recon.c2_bitmap[200], whose
# clock arrived at 276.8 ps against 304.4 ps at the launching register,
# after the first two rounds had made each of its cells of the fastest
# threshold voltage and its wire-limited drivers stronger. Each register
# that ends a setup path short of the goal gets a delay cell in front of its
# clock pin, on a net of its own: the first of the list, in rising delay,
# that brings the endpoint to the goal, or else the last that still keeps
#  - 20 ps of setup on every path that the register launches,
#  - the hold target on every data pin of the register at the fast corner
#    (its scan input with a delay cell of its own, below), and the block's
#    worst hold at the target or where it was,
#  - the clock pin's slew under 58 ps at the slow corner (eco.tcl),
#  - the clock's arrival at the pin 5 ps under its clock's insertion delay
#    target at the slow corner.
# The delay cell stands at the register, so the session's missing
# parasitics of the new net (a wire of a few um) make the figures
# estimates. Port registers are left, since the sign-off bounds their clock
# arrival against their clock's mean.
# The specification's insertion delay targets at SS, which the project's
# clock report holds every sink to; a delayed register's clock stays 5 ps
# under its clock's target. The skew target (80 ps within core_clk) is then
# kept too, since the earliest core_clk sinks arrive after 270 ps.
set insertion_targets {core_clk 350.0 ctl_clk 420.0}
set insertion_margin 5.0
set skew_goal        8.0
set launch_margin   20.0
set clock_slew_limit 58.0
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
                 HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

set port_registers [dict create]
proc note_register {pins} {
    foreach pin $pins {
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst] == 1} {
            dict set ::port_registers [get_full_name $inst] 1
        }
    }
}
# The scan ports make no port path in the functional mode
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
note_register [get_fanout -from $data_inputs -endpoints_only -flat]
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 10000 \
                      -endpoint_path_count 1] {
    note_register [get_property $path_end startpoint]
}

# The endpoints are taken before the first edit, which rebuilds the search
set endpoints {}
set endpoint_clocks [dict create]
set path_pins {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $skew_goal] {
    set name [get_full_name [$path_end pin]]
    lappend endpoints $name
    set clock [get_property $path_end endpoint_clock]
    dict set endpoint_clocks $name [expr {$clock eq "" ? "" : [get_name $clock]}]
    lappend path_pins [[$path_end path] pins]
}
puts "ECO setup endpoints under [format %.1f $skew_goal] ps: [llength $endpoints]"

# ----------------------------------------------------------------------------
# Repeaters on long wires of those paths
# ----------------------------------------------------------------------------

# On the second round's final extraction the paths into u_ba_recon's
# bitmap crossed two wires of over 50 ps: fanout1530 to clone9054 (83.1 ps
# of wire, 251.6 ps of slew at clone9054/A) and fanout1613 to fanout1612
# (56.4 ps, 169.7 ps), each a BUFx12f driving 17 to 21 loads, where the
# wire's resistance to the far load, not the driver, sets the delay. Each
# load pin of these paths with over 30 ps of wire behind its driver and over
# 120 ps of slew is split off onto a BUFx6f of the fastest threshold voltage
# at the midpoint between its driver and its cell, driving it alone: half
# the wire each side of a repeater takes about half its delay, and the load
# sees the repeater's edge. The session has no parasitics for the new nets,
# so these edits are made by rule and not timed here; the clock delays
# below are judged without them.
set repeater_wire   30.0
set repeater_slew  120.0
set repeater_cell  BUFx6f_ASAP7_75t_SL
set repeated [dict create]
proc pin_arrival {pin} {
    set worst -1e9
    foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set worst [expr {max($worst, $arrival)}]
        }
    }
    return $worst
}
# A path's pins come from its endpoint back to its clock source, so they
# are walked in reverse, each driver ahead of its loads
foreach pins $path_pins {
    set driver ""
    foreach pin [lreverse $pins] {
        if {[$pin is_top_level_port]} {
            set driver ""
            continue
        }
        if {[$pin is_driver]} {
            set driver $pin
            continue
        }
        if {$driver eq "" || [dict exists $repeated [get_full_name $pin]]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        set wire [expr {[pin_arrival $pin] - [pin_arrival $driver]}]
        set slew [get_property $pin slew_max]
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        if {$wire <= $repeater_wire || $slew eq "" || $slew <= $repeater_slew || $loads < 2} {
            continue
        }
        dict set repeated [get_full_name $pin] 1
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$driver_inst getLocation] dx dy
        lassign [$load_inst getLocation] lx ly
        set x [expr {($dx + $lx) / 2.0 / $dbu}]
        set y [expr {($dy + $ly) / 2.0 / $dbu}]
        puts [format "ECO repeater: %s, %.1f ps of wire from %s and %.1f ps of slew, %.1f um away; %s at (%.2f, %.2f) um" \
                  [get_full_name $pin] $wire [get_full_name $driver] $slew \
                  [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}] $repeater_cell $x $y]
        puts $edit_file [format "split %s %s %s %.3f %.3f %s" [$driver_inst getName] \
                             [[$driver_inst getMaster] getName] $repeater_cell $x $y [get_full_name $pin]]
    }
}
puts "ECO repeaters on long wires: [dict size $repeated]"

# The worst slack of a set of pins at one corner, or 1e9 for none
proc worst_pin_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A probe cell on a register pin is taken out again: the pin goes back on
# its net, and the cell and the net that it drove are removed
proc remove_probe {iterm net} {
    set probe_net [$iterm getNet]
    set probe [[$probe_net getFirstOutput] getInst]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $probe
    odb::dbNet_destroy $probe_net
}

# The hold paths into these registers' scan inputs come from their
# neighbours in the chain, 0.2 ps of wire behind the neighbour's output:
# with BUFx2_ASAP7_75t_R in front of u_ba_recon.c2_bitmap[200]'s clock pin
# (26 ps at SS, about 12 at FF) its SI pin kept 3.7 ps of hold, against
# 15.2 ps before. The scan input takes a delay cell of its own in front of
# it when its hold alone stops a clock delay cell: the smallest HB cell
# that brings it to the hold target while it keeps 40 ps of setup, or else
# the largest that keeps that setup. The scan path is timed in the shift
# mode only, so the functional paths into D keep their delay.
set scan_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set scan_setup_margin 40.0
proc size_scan_delay {si_pin probe} {
    set chosen ""
    foreach master $::scan_cells {
        replace_cell $probe [lindex [get_lib_cells */$master] 0]
        set setup [get_property $si_pin slack_max]
        if {$setup eq "" || $setup < $::scan_setup_margin} {
            break
        }
        set chosen $master
        if {[get_property $si_pin slack_min] >= $::eco_hold_target} {
            break
        }
    }
    if {$chosen ne ""} {
        replace_cell $probe [lindex [get_lib_cells */$chosen] 0]
    }
    return $chosen
}

set delayed 0
set scan_delayed 0
set done [dict create]
foreach name $endpoints {
    set pin [pin_by_name $name]
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set register [sta::sta_to_db_inst $cell]
    if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
        puts "ECO skew: $name ends at a [[$register getMaster] getName], left"
        continue
    }
    if {[dict exists $done $cell_name]} {
        continue
    }
    dict set done $cell_name 1
    if {[dict exists $port_registers $cell_name]} {
        puts "ECO skew: $cell_name is a port register, left"
        continue
    }
    set clock_name [dict get $endpoint_clocks $name]
    if {![dict exists $insertion_targets $clock_name]} {
        puts "ECO skew: $name is captured by '$clock_name', which has no insertion delay target, left"
        continue
    }
    set arrival_cap [expr {[dict get $insertion_targets $clock_name] - $insertion_margin}]
    set clock_iterm [$register findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "ECO skew: $cell_name has no cell driving its clock, left"
        continue
    }
    set clock_pin [pin_by_name "$cell_name/CLK"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    # The data pins: D, SE and SI
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {![string match */CLK [get_full_name $input]]} {
            lappend inputs $input
        }
    }
    set si_iterm [$register findITerm SI]
    set si_net ""
    set si_driver ""
    set si_pin ""
    if {$si_iterm ne "NULL" && [$si_iterm getNet] ne "NULL" && [[$si_iterm getNet] getFirstOutput] ne "NULL"} {
        set si_net [$si_iterm getNet]
        set si_driver [[$si_net getFirstOutput] getInst]
        set si_pin [pin_by_name "$cell_name/SI"]
    }
    set before [get_property $pin slack_max]
    set arrival_before [get_property $clock_pin arrival_max_rise]
    set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
    lassign [$register getLocation] x y
    set x_um [expr {double($x) / $dbu}]
    set y_um [expr {double($y) / $dbu}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells 0]] 0] \
        -load_pins $clock_pin -location [list $x_um $y_um] \
        -buffer_name eco_skew_delay -net_name eco_skew_net
    set delay_inst [[[$clock_iterm getNet] getFirstOutput] getInst]
    set delay_cell [get_cells [$delay_inst getName]]
    set scan_cell ""
    set scan_master ""
    set chosen ""
    set reason "reached the goal"
    foreach master $delay_cells {
        replace_cell $delay_cell [lindex [get_lib_cells */$master] 0]
        set hold_pins [worst_pin_slack $inputs slack_min]
        if {$si_pin ne "" && $hold_pins < $eco_hold_target
            && [get_property $si_pin slack_min] <= $hold_pins} {
            if {$scan_cell eq ""} {
                insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $scan_cells 0]] 0] \
                    -load_pins $si_pin -location [list $x_um $y_um] \
                    -buffer_name eco_skew_scan -net_name eco_skew_scan_net
                set scan_cell [get_cells [[[[$si_iterm getNet] getFirstOutput] getInst] getName]]
            }
            set scan_master [size_scan_delay $si_pin $scan_cell]
            if {$scan_master eq ""} {
                remove_probe $si_iterm $si_net
                set scan_cell ""
            }
            set hold_pins [worst_pin_slack $inputs slack_min]
        }
        set launch [worst_pin_slack $outputs slack_max]
        set hold_block [expr {[sta::worst_slack_cmd min] * 1e12}]
        set clock_slew [get_property $clock_pin slew_max]
        if {$launch < $launch_margin} {
            set reason [format "%s leaves %.1f ps on a launched path" $master $launch]
            break
        }
        if {$hold_pins < $eco_hold_target || $hold_block < min($eco_hold_target, $hold_before)} {
            set reason [format "%s leaves %.2f ps of hold at the register, %.2f ps in the block" \
                            $master $hold_pins $hold_block]
            break
        }
        if {$clock_slew > $clock_slew_limit} {
            set reason [format "%s gives the clock pin %.1f ps of slew" $master $clock_slew]
            break
        }
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$arrival > $arrival_cap} {
            set reason [format "%s puts the clock at %.1f ps, over %.1f ps" $master $arrival $arrival_cap]
            break
        }
        set chosen $master
        if {[get_property $pin slack_max] >= $skew_goal} {
            set reason "reached the goal"
            break
        }
        set reason "the list's slowest cell"
    }
    if {$chosen ne ""} {
        replace_cell $delay_cell [lindex [get_lib_cells */$chosen] 0]
        if {[get_property $pin slack_max] <= $before + 1.0} {
            set reason [format "%s gains 1 ps or less" $chosen]
            set chosen ""
        }
    }
    if {$chosen eq ""} {
        remove_probe $clock_iterm $clock_net
        if {$scan_cell ne ""} {
            remove_probe $si_iterm $si_net
        }
        puts [format "ECO skew: %s at %.1f ps, no delay cell kept (%s)" $name $before $reason]
        continue
    }
    incr delayed
    set scan_text ""
    if {$scan_cell ne ""} {
        incr scan_delayed
        set scan_text [format ", %s in front of SI (hold %.2f ps, setup %.1f ps)" $scan_master \
                           [get_property $si_pin slack_min] [get_property $si_pin slack_max]]
        puts $edit_file [format "split %s %s %s %.3f %.3f %s" [$si_driver getName] \
                             [[$si_driver getMaster] getName] $scan_master $x_um $y_um "$cell_name/SI"]
    }
    puts [format "ECO skew: %s from %.1f ps to %.1f ps with %s, clock from %.1f ps to %.1f ps, launched paths %.1f ps, hold at the register %.2f ps%s (%s)" \
              $name $before [get_property $pin slack_max] $chosen $arrival_before \
              [get_property $clock_pin arrival_max_rise] [worst_pin_slack $outputs slack_max] \
              [worst_pin_slack $inputs slack_min] $scan_text $reason]
    puts $edit_file [format "split %s %s %s %.3f %.3f %s" [[$driver getInst] getName] \
                         [[[$driver getInst] getMaster] getName] $chosen $x_um $y_um "$cell_name/CLK"]
}
puts "ECO scan-input delay cells for hold: $scan_delayed"
puts "ECO clock delay cells for setup: $delayed"
close $edit_file

# The session's figures with the delay cells in place, before the slew
# splits and with no parasitics on the new nets: estimates
report_slack ${eco_prefix}_after
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/${eco_prefix}_setup_worst20.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $report_dir/${eco_prefix}_hold_worst10.rpt
