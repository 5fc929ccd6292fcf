# ----------------------------------------------------------------------------
# eco.tcl
# Threshold-voltage ECO on the routed database
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports

# The ECO runs in two rounds (flow.mk). The first reads the routed database;
# the second reads the first round's database (6_eco1.odb), whose wires are
# those that the first round's reroute left, and repairs what that reroute
# changed. Each round's files carry its prefix (6_eco, 6_eco2).
foreach name {ECO_INPUT ECO_PREFIX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
set eco_input  $::env(ECO_INPUT)
set eco_prefix $::env(ECO_PREFIX)
file mkdir $report_dir

source flow/scripts/libraries.tcl
# The first round reads the routed database as the route stage left it: the
# ECO's reroute also routes the route's last violations again (eco_apply.tcl)
read_db $build_dir/$eco_input
source flow/scripts/settings.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_thread_count 8

# Slack that the swaps aim at, in ps. The sign-off reads this session's
# extraction to within a picosecond (run16: +0.93 here, +0.926 there), and
# the block is handed over with at least 15 ps of setup and 5 ps of hold at
# every corner, so the passes aim a little above both.
set eco_setup_target 18.0
set eco_hold_target  6.0

# An input port's hold budget counts from the register at the mean clock
# arrival. With both corners loaded this session picks another register than
# the sign-off at the fast corner alone, and read the worst port path 2.6 ps
# better (run21: +7.1 here, +4.5 there), so port paths aim 3 ps higher.
set eco_port_hold_target 9.0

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

proc report_slack {name} {
    sta::redirect_file_begin $::report_dir/$name.rpt
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_design_area
    sta::redirect_file_end
}

set route_masters [dict create]
foreach inst [$block getInsts] {
    dict set route_masters [$inst getName] [[$inst getMaster] getName]
}

define_process_corner -ext_model_index 0 X
extract_both ${eco_prefix}_before
report_slack ${eco_prefix}_before

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------

# The cells of every threshold voltage share one layout of pins and outline,
# so a swap leaves every wire valid and the database needs no new routing.
# An ECO that buffered the hold paths and routed again made the router start
# over on every net (2,050,272 markers at 30% of its first pass), so repair
# here changes masters only.
proc slower_master {name} {
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
        return $slower
    }
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
        return $slower
    }
    return ""
}

proc faster_master {name} {
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} {
        return $faster
    }
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
        return $faster
    }
    return ""
}

# On each setup path short of the target, every cell of the data path, the launching
# register too, is made one threshold voltage faster
proc setup_swap_pass {} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $::eco_setup_target] {
        set drivers {}
        foreach pin [[$path_end path] pins] {
            if {![$pin is_top_level_port] && [$pin is_driver]} {
                lappend drivers $pin
            }
        }
        lappend paths $drivers
    }

    set swaps [dict create]
    foreach drivers $paths {
        foreach pin $drivers {
            set inst [$pin instance]
            set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
            set faster [faster_master $master]
            if {$faster ne "" && ![dict exists $swaps [get_full_name $inst]]} {
                dict set swaps [get_full_name $inst] [list $inst $faster]
            }
            if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $master]} {
                break
            }
        }
    }

    dict for {name swap} $swaps {
        replace_cell [lindex $swap 0] [lindex [get_lib_cells */[lindex $swap 1]] 0]
    }
    return [dict size $swaps]
}

# Pins over the library's slew limit at a corner, from the checker's report
proc slew_violators {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        } elseif {[string match "*VIOLATED*" $line]} {
            error "slew report line not understood: $line"
        }
    }
    return $pins
}

# Each pin over the slew limit has its net's driver made one threshold
# voltage faster, which sharpens the edge with no new wire. A driver whose
# output keeps less than the margin of hold slack at the fast corner is left,
# since a faster cell also shortens its hold paths.
proc slew_swap_pass {hold_margin} {
    set swaps [dict create]
    foreach corner {slow fast} {
        foreach name [slew_violators $corner] {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {[llength $pin] != 1} {
                error "slew report names no single pin: $name"
            }
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set driver ""
                foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                    set driver $candidate
                }
                if {$driver eq ""} {
                    continue
                }
            }
            set inst [get_cells -of_objects $driver]
            set inst_name [get_full_name $inst]
            if {[dict exists $swaps $inst_name]} {
                continue
            }
            set master [get_property $inst ref_name]
            set faster [faster_master $master]
            set hold_slack [get_property $driver slack_min]
            if {$faster eq "" || ($hold_slack ne "" && $hold_slack < $hold_margin)} {
                continue
            }
            dict set swaps $inst_name [list $inst $faster]
        }
    }
    dict for {name swap} $swaps {
        replace_cell [lindex $swap 0] [lindex [get_lib_cells */[lindex $swap 1]] 0]
        dict set ::slew_swapped $name 1
    }
    return [dict size $swaps]
}

proc path_drivers {path_end} {
    set drivers {}
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && [$pin is_driver]} {
            lappend drivers $pin
        }
    }
    return $drivers
}

# On each hold path, the cell nearest the endpoint whose output keeps the
# margin of setup slack is made slower
proc hold_swap_pass {setup_margin} {
    # The paths found belong to the search, which the next query or a slack
    # query rebuilds, so each path's driver pins are taken before anything
    # else is asked (the port query after the first aborted in run22)
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $::eco_hold_target] {
        lappend paths [path_drivers $path_end]
    }
    foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -corner fast \
                          -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $::eco_port_hold_target] {
        lappend paths [path_drivers $path_end]
    }

    set swaps {}
    set done [dict create]
    foreach drivers $paths {
        foreach pin $drivers {
            set inst [$pin instance]
            set inst_name [get_full_name $inst]
            if {[dict exists $done $inst_name]} {
                break
            }
            if {[dict exists $::slew_swapped $inst_name]} {
                continue
            }
            set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
            set slower [slower_master $master]
            set setup_slack [get_property $pin slack_max]

            # The walk stops at the launching register, short of its clock
            set launch [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $master]
            if {$slower eq "" || $setup_slack eq "" || $setup_slack < $setup_margin} {
                if {$launch} {
                    break
                }
                continue
            }
            lappend swaps $inst $slower
            dict set done $inst_name 1
            break
        }
    }

    foreach {inst slower} $swaps {
        replace_cell $inst [lindex [get_lib_cells */$slower] 0]
    }
    return [expr {[llength $swaps] / 2}]
}

# ----------------------------------------------------------------------------
# Setup by faster threshold voltage
# ----------------------------------------------------------------------------

# The resizer's own threshold-voltage move (repair_timing -sequence vt_swap)
# stopped on signal 11 here, so the swaps are made by the script
set setup_swaps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set count [setup_swap_pass]
    puts "ECO setup pass $pass: $count cells made faster"
    incr setup_swaps $count
    if {$count == 0} {
        break
    }
}
puts "ECO cells made faster for setup: $setup_swaps"

# ----------------------------------------------------------------------------
# Slew by faster threshold voltage
# ----------------------------------------------------------------------------

# One pass, since a replaced cell's nets lose their parasitics until the
# block is extracted again. The hold pass below leaves these drivers alone.
set ::slew_swapped [dict create]
set slew_swaps [slew_swap_pass 10]
puts "ECO drivers made faster for slew: $slew_swaps"

# ----------------------------------------------------------------------------
# Hold by slower threshold voltage
# ----------------------------------------------------------------------------

set hold_swaps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set count [hold_swap_pass 40]
    puts "ECO hold pass $pass: $count cells made slower"
    incr hold_swaps $count
    if {$count == 0} {
        break
    }
}
puts "ECO cells made slower for hold: $hold_swaps"

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------

# Extraction rewrites the order of every net's wires in this session, so the
# final database is written by eco_apply.tcl from the round's input and this
# list. The list is taken ahead of the reports, since the physical edits
# below change masters too, and those go to a list of their own.
set swap_file [open $build_dir/${eco_prefix}_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $route_masters $name] && [dict get $route_masters $name] ne $master} {
        puts $swap_file "$name $master"
    }
}
close $swap_file

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# A replaced cell drops the parasitics of its nets, so the block is
# extracted again
extract_both ${eco_prefix}_after
report_slack ${eco_prefix}_after
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/${eco_prefix}_setup_worst20.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $report_dir/${eco_prefix}_hold_worst10.rpt
foreach corner {slow fast} {
    report_check_types -max_slew -violators -scenes $corner > $report_dir/${eco_prefix}_slew_$corner.rpt
}
check_placement -verbose


# ----------------------------------------------------------------------------
# Physical edits
# ----------------------------------------------------------------------------

# What a swap cannot reach is listed here and made by eco_apply.tcl, which
# legalizes the changed cells and routes their nets again. The choices are
# judged on this session's extracted parasitics, which a replaced cell keeps.
set edit_file [open $build_dir/${eco_prefix}_edits.txt w]

# Stronger masters of a driver with the same function and threshold voltage,
# weakest first, from the cells that settings.tcl allows
proc stronger_masters {master} {
    if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base strength suffix vt]} {
        return {}
    }
    set found {}
    foreach size {2 3 4 5 6 8 10 12 16 24} {
        if {$size <= $strength} {
            continue
        }
        foreach candidate [list ${base}x${size}f_ASAP7_75t_$vt ${base}x${size}_ASAP7_75t_$vt] {
            set cell [lindex [get_lib_cells -quiet */$candidate] 0]
            if {$cell ne "" && ![get_property $cell dont_use]} {
                lappend found $candidate
                break
            }
        }
    }
    return $found
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Logic pins within 10 ps of the 320 ps slew limit at the slow corner. run10
# left 13 pins over it, on three nets of 69 to 159 um, each driven by a
# BUFx2 that the global-route estimate had judged enough. This extraction
# gave those pins the sign-off figures to 0.01 ps, so 10 ps covers only the
# new routes of the edited nets. A selection at 40 ps resized 72 cells, whose
# moves left the router at 611 violations after seven iterations (run11
# trial 1). The driver takes the weakest stronger master that brings every
# load of its net to 260 ps or less.
set slew_limit 320.0
set slew_select [expr {$slew_limit - 10.0}]
set slew_goal [expr {$slew_limit - 60.0}]
set resized [dict create]
# The checker lists the pins over a limit, so the limit is lowered to the
# selection level in this session, which times nothing after this section
set_max_transition $slew_select [current_design]
foreach name [slew_violators slow] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "slew report names no single pin: $name"
    }
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "ECO slew: [get_full_name $pin] at [format %.1f $slew] ps has no single cell driver, left"
        continue
    }
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    if {[dict exists $resized $inst_name]} {
        continue
    }
    set original [get_property $inst ref_name]
    set chosen ""
    # The master that leaves the least slew at the worst load, taken only
    # where it gains more than 2 ps on the weaker one
    set best_master $original
    set best_worst [worst_load_slew $net]
    foreach candidate [stronger_masters $original] {
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        set worst [worst_load_slew $net]
        if {$worst <= $slew_goal} {
            set chosen $candidate
            break
        }
        if {$worst < $best_worst - 2.0} {
            set best_master $candidate
            set best_worst $worst
        }
    }
    # A driver that no master brings to the goal, with some loads under it,
    # has the loads over it split off onto a buffer at their centroid. run19
    # had a BUFx2 driving six registers beside it and four across the
    # scoreboard column, whose route ran 100 um round the lnk5 scoreboard: a
    # BUFx4f at the driver, which the ECO then chose, left the far four at
    # 343.8 ps, while the driver's strongest master left them at 293 ps on
    # the same wires, so the far branch's wire, not the driver, sets their
    # slew. The driver takes that strongest master and sees the buffer's
    # input where the far loads were; the buffer drives only the loads
    # beside it.
    if {$chosen eq ""} {
        replace_cell $inst [lindex [get_lib_cells */$best_master] 0]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $loads {
            if {[get_property $pin slew_max] > $slew_goal} {
                # The timer's names, which eco_apply.tcl finds as the
                # slew report's names are found here
                lappend far [get_full_name $pin]
                lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        regexp {_ASAP7_75t_(SL|L|R)$} $original -> vt
        set buffer BUFx4f_ASAP7_75t_$vt
        if {[llength $far] && [llength $far] < [llength $loads]} {
            set dbu [$block getDbUnitsPerMicron]
            set x [expr {$sum_x / [llength $far] / $dbu}]
            set y [expr {$sum_y / [llength $far] / $dbu}]
            dict set resized $inst_name $best_master
            puts [format "ECO slew: no master of %s brings %s to %.1f ps; driver to %s, whose worst load is %.1f ps,\
                          and %d of %d loads split onto %s at (%.2f, %.2f) um" \
                      $original [get_full_name $net] $slew_goal $best_master $best_worst \
                      [llength $far] [llength $loads] $buffer $x $y]
            puts $edit_file [format "split %s %s %s %.3f %.3f %s" [[sta::sta_to_db_inst $inst] getName] \
                                 $best_master $buffer $x $y [join $far " "]]
            continue
        }
        # A driver whose net stays within 10 ps of the limit is buffered
        # too: run27 left _095796_ at 319.6 ps here, and the final database
        # read 321.47 ps at _196376_/B1 after the reroute (sign-off 321.5).
        replace_cell $inst [lindex [get_lib_cells */$original] 0]
        set worst [worst_load_slew $net]
        if {$worst > $slew_select} {
            dict set resized $inst_name $buffer
            puts [format "ECO slew: no master of %s brings %s to %.1f ps, buffered with %s at %.1f ps" \
                      $original [get_full_name $net] $slew_goal $buffer $worst]
            puts $edit_file "buffer [[sta::sta_to_db_inst $inst] getName] $buffer"
        } else {
            puts [format "ECO slew: no master of %s brings %s to %.1f ps, left at %.1f ps" \
                      $original [get_full_name $net] $slew_goal $worst]
        }
        continue
    }
    dict set resized $inst_name $chosen
    puts [format "ECO slew: %s %s to %s, worst load %.1f ps to %.1f ps" \
              $inst_name $original $chosen $slew [worst_load_slew $net]]
    puts $edit_file "resize [[sta::sta_to_db_inst $inst] getName] $chosen"
}

# Setup paths that the swaps left short of 0 ps at the slow corner, whose
# cells are all at the fastest threshold voltage. run23 kept three, from
# u_link_cdc_lnk5.beat_read_bin[2] to the lnk6 and lnk2 scoreboards'
# addresses, at -11.4 ps, with drivers at output slews of 120 to 215 ps. On
# each such path every driver over 100 ps takes the weakest stronger master of
# its function, kept where the endpoint gains more than 1 ps. Each path's
# pins are taken before the first change, since a change rebuilds the search.
set setup_paths {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    lappend setup_paths [list [$path_end pin] [path_drivers $path_end]]
}
set setup_resizes 0
foreach entry $setup_paths {
    lassign $entry endpoint drivers
    foreach pin $drivers {
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        set slew [get_property $pin slew_max]
        if {[dict exists $resized $inst_name] || $slew eq "" || $slew <= 100.0} {
            continue
        }
        set original [get_property $inst ref_name]
        set stronger [lindex [stronger_masters $original] 0]
        if {$stronger eq ""} {
            continue
        }
        set before [get_property $endpoint slack_max]
        replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
        set after [get_property $endpoint slack_max]
        if {$after > $before + 1.0} {
            dict set resized $inst_name $stronger
            incr setup_resizes
            puts [format "ECO setup: %s %s to %s, %s from %.1f ps to %.1f ps" \
                      $inst_name $original $stronger [get_full_name $endpoint] $before $after]
            puts $edit_file "resize [[sta::sta_to_db_inst $inst] getName] $stronger"
        } else {
            replace_cell $inst [lindex [get_lib_cells */$original] 0]
        }
    }
}
puts "ECO drivers resized for setup: $setup_resizes"

# Setup paths still short of 0 ps after those resizes. run26 kept six, from
# u_link_cdc_lnk2.beat_read_bin[0] to u_ba_recon.c2_bitmap, at -24.2 ps,
# with every driver under 70 ps of slew and the delay in long wires behind
# fanout buffers, and capture clocks up to 27 ps ahead of launch. The
# capturing register takes the faster threshold voltage, and each data
# driver the next stronger master of its function, in up to four rounds,
# each kept where the endpoint gains more than 1 ps and the block's worst
# hold slack stays at the hold target or where it was, until the endpoint
# has 5 ps for the reroute of the changed nets. Clock buffers are left,
# since they time every register of their branch.
set wire_setup_goal 5.0
proc next_master {name} {
    set faster [faster_master $name]
    if {$faster ne ""} {
        return $faster
    }
    return [lindex [stronger_masters $name] 0]
}

set wire_paths {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    set data_drivers {}
    foreach pin [path_drivers $path_end] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            lappend data_drivers $pin
        }
    }
    lappend wire_paths [list [$path_end pin] [concat [list [$path_end pin]] $data_drivers]]
}
set wire_resized [dict create]
foreach entry $wire_paths {
    lassign $entry endpoint drivers
    for {set round 0} {$round < 4} {incr round} {
        set gained 0
        foreach pin $drivers {
            if {[get_property $endpoint slack_max] >= $wire_setup_goal} {
                break
            }
            set inst [$pin instance]
            set inst_name [get_full_name $inst]
            if {[dict exists $resized $inst_name]} {
                continue
            }
            set original [get_property $inst ref_name]
            set stronger [next_master $original]
            if {$stronger eq ""} {
                continue
            }
            set before [get_property $endpoint slack_max]
            set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
            replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
            set after [get_property $endpoint slack_max]
            set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
            if {$after > $before + 1.0 && $hold_after >= min($eco_hold_target, $hold_before)} {
                dict set wire_resized [[sta::sta_to_db_inst $inst] getName] [list $inst_name $stronger]
                set gained 1
                puts [format "ECO setup: %s %s to %s, %s from %.1f ps to %.1f ps, worst hold %.2f ps" \
                          $inst_name $original $stronger [get_full_name $endpoint] $before $after $hold_after]
            } else {
                replace_cell $inst [lindex [get_lib_cells */$original] 0]
            }
        }
        if {!$gained} {
            break
        }
    }
}
dict for {db_name entry} $wire_resized {
    lassign $entry inst_name master
    puts $edit_file "resize $db_name $master"
    dict set resized $inst_name $master
}
puts "ECO drivers resized on wire-limited setup paths: [dict size $wire_resized]"
report_worst_slack -max
report_worst_slack -min

# Hold paths that the swaps leave short get a delay cell in front of the
# endpoint, on a net of its own. run27 (hold repaired to 5 ps at global
# route) kept one after the swaps: scan_in[0] to the SI pin of
# u_axil_regs.config_lnk2[99], whose input buffer had no slower voltage left;
# this session read -4.07 ps on it and the sign-off at FF alone -7.6 ps. A
# register path under 0 ps and a port path under +3 ps (this session reads
# port paths up to 3.5 ps better than the sign-off) take the smallest HB
# delay cell that brings them to their target, or else the largest, while
# the endpoint keeps 40 ps of setup. The session's parasitics do not cover
# the new net, so the figures are estimates.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_ends {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -corner fast \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max 3.0] {
    lappend hold_ends [get_full_name [$path_end pin]] $eco_port_hold_target
}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    lappend hold_ends [get_full_name [$path_end pin]] $eco_hold_target
}
set hold_done [dict create]
set hold_buffers 0
foreach {name target} $hold_ends {
    if {[dict exists $hold_done $name]} {
        continue
    }
    dict set hold_done $name 1
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "ECO hold: no single pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "ECO hold: $name is driven by a port, no delay cell"
        continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set before [get_property $pin slack_min]
    lassign [[$iterm getInst] getLocation] x y
    set x_um [expr {double($x) / [$block getDbUnitsPerMicron]}]
    set y_um [expr {double($y) / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_cells 0]] 0] \
        -load_pins $pin -location [list $x_um $y_um] \
        -buffer_name eco_hold_probe -net_name eco_hold_probe_net
    set probe [get_cells [[[[$iterm getNet] getFirstOutput] getInst] getName]]
    set chosen ""
    foreach cell $hold_cells {
        replace_cell $probe [lindex [get_lib_cells */$cell] 0]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < 40.0} {
            break
        }
        set chosen $cell
        if {$hold >= $target} {
            break
        }
    }
    if {$chosen eq ""} {
        puts [format "ECO hold: %s at %.2f ps, no delay cell keeps 40 ps of setup" $name $before]
        continue
    }
    replace_cell $probe [lindex [get_lib_cells */$chosen] 0]
    set after [get_property $pin slack_min]
    incr hold_buffers
    puts [format "ECO hold: %s from %.2f ps to %.2f ps with %s, driven by %s" \
              $name $before $after $chosen [$driver_inst getName]]
    puts $edit_file [format "split %s %s %s %.3f %.3f %s" [$driver_inst getName] $driver_master \
                         $chosen $x_um $y_um $name]
}
puts "ECO delay cells on hold paths: $hold_buffers"

# Register clock pins over 58 ps at the slow corner, against the 60 ps limit
# at the typical one, where slews are about 8% lower. run10 left one, on a
# register that the tree builder hung on a branch net among twelve leaf
# buffers, 31 um across. Such a register is moved to the nearest leaf below
# that net, which is the same clock behind the same gate.
set clock_slew_select 58.0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_select} {
        continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    set net [$db_pin getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach iterm [$net getITerms] {
        set leaf_inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$leaf_inst getMaster] getName]]} {
            continue
        }
        set leaf_net [[$leaf_inst findITerm Y] getNet]
        if {$leaf_net eq "NULL"} {
            continue
        }
        lassign [$leaf_inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    # A register on a leaf net far from its driver gets a clock buffer
    # halfway along the wire, driving it alone. run23 left one: a register
    # 141 um from the repair buffer that the tree gave it, whose wire of
    # 27.5 fF gave 130 ps at its pin; the placement estimate read 135 ps
    # there, and 40 ps with a BUFx16f at the midpoint, at the same arrival.
    # So does a register whose nearest leaf buffer lies over 20 um away: in
    # run26 the move of rst_cdc_lnk2_n to a leaf 116.7 um away gave its
    # clock pin 116.9 ps of slew.
    if {$best eq "" || $best_distance > 20.0 * [$block getDbUnitsPerMicron]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "ECO clock: [get_full_name $pin] at $slew ps has no driver on [$net getName]"
        }
        set driver_master [[$driver getMaster] getName]
        set buffer_master BUFx16f_ASAP7_75t_SL
        if {[string match BUF* $driver_master]} {
            set buffer_master $driver_master
        }
        lassign [$driver getLocation] driver_x driver_y
        set dbu [$block getDbUnitsPerMicron]
        set mid_x [expr {($driver_x + $x) / 2.0 / $dbu}]
        set mid_y [expr {($driver_y + $y) / 2.0 / $dbu}]
        puts [format "ECO clock: %s at %.1f ps on leaf net %s, %.1f um from %s; %s at (%.2f, %.2f) um drives it" \
                  [get_full_name $pin] $slew [$net getName] \
                  [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}] [$driver getName] \
                  $buffer_master $mid_x $mid_y]
        puts $edit_file [format "split %s %s %s %.3f %.3f %s" [$driver getName] $driver_master \
                             $buffer_master $mid_x $mid_y [get_full_name $pin]]
        continue
    }
    puts [format "ECO clock: %s at %.1f ps moved from %s to %s, %.1f um away" [get_full_name $pin] $slew \
              [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    puts $edit_file "clock [$inst getName] [[$db_pin getMTerm] getName] [$best getName]"
}

# Registers on port paths whose clock arrives far ahead of the mean arrival
# of their clock's port registers. run27's sign-off found
# u_clk_rst.enable[0] 65.7 ps ahead of the core_clk mean at SS, over its
# limit of 5% of the period (62.5 ps), and the project's clock report found
# it 92.7 ps before the latest core_clk sink, over the 80 ps skew target:
# the register hangs near the root of the ungated tree, 42.7 ps before the
# next sink. This session's arrivals are the late ones, which the sign-off's
# port check does not use, so a register is taken 20 ps inside the limit.
# It gets a BUFx2 delay buffer in front of its clock pin, of the fastest
# threshold voltage that brings it 30 ps inside the limit, or else the
# slowest, kept where its launched paths keep 20 ps of setup and the
# block's worst hold stays at the target or where it was.
set port_registers [dict create]
proc note_register {pins} {
    foreach pin $pins {
        set inst [get_cells -quiet -of_objects $pin]
        if {[llength $inst] == 1 && [regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} {
            dict set ::port_registers [get_full_name $inst] 1
        }
    }
}
# In the functional mode the scan ports are held, so they make no port path
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
note_register [get_fanout -from $data_inputs -endpoints_only -flat]
set output_starts {}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 10000 \
                      -endpoint_path_count 1] {
    lappend output_starts [get_property $path_end startpoint]
}
note_register $output_starts
puts "ECO registers on port paths: [dict size $port_registers]"
set clock_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
set delayed_clocks 0
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set select [expr {0.05 * $period - 20.0}]
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set arrival [get_property $pin arrival_max_rise]
        if {[dict exists $port_registers $inst_name] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    if {[dict size $arrivals] == 0} {
        continue
    }
    set sum 0.0
    foreach arrival [dict values $arrivals] {
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    puts [format "ECO clock: %s, %d port registers, mean arrival %.1f ps" [get_name $clock] [dict size $arrivals] $mean]
    dict for {name arrival} $arrivals {
        if {$mean - $arrival <= $select} {
            continue
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            puts "ECO clock: $name has no cell driver, left"
            continue
        }
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        set register [$iterm getInst]
        lassign [$register getLocation] x y
        set x_um [expr {double($x) / [$block getDbUnitsPerMicron]}]
        set y_um [expr {double($y) / [$block getDbUnitsPerMicron]}]
        set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
        insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $clock_delay_cells 0]] 0] \
            -load_pins $pin -location [list $x_um $y_um] \
            -buffer_name eco_clock_delay -net_name eco_clock_delay_net
        set delay_buffer [get_cells [[[[$iterm getNet] getFirstOutput] getInst] getName]]
        set chosen ""
        foreach cell $clock_delay_cells {
            replace_cell $delay_buffer [lindex [get_lib_cells */$cell] 0]
            set after [get_property $pin arrival_max_rise]
            set worst_setup 1e9
            foreach output [get_pins -of_objects [get_cells [$register getName]] -filter "direction == output"] {
                set slack [get_property $output slack_max]
                if {$slack ne "" && $slack < $worst_setup} {
                    set worst_setup $slack
                }
            }
            set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
            if {$worst_setup < 20.0 || $hold_after < min($eco_hold_target, $hold_before)} {
                break
            }
            set chosen $cell
            if {$mean - $after <= $select - 10.0} {
                break
            }
        }
        if {$chosen eq ""} {
            puts [format "ECO clock: %s at %.1f ps, %.1f ps ahead of the %s mean; no delay buffer keeps setup and hold, left" \
                      $name $arrival [expr {$mean - $arrival}] [get_name $clock]]
            continue
        }
        replace_cell $delay_buffer [lindex [get_lib_cells */$chosen] 0]
        set after [get_property $pin arrival_max_rise]
        incr delayed_clocks
        puts [format "ECO clock: %s at %.1f ps, %.1f ps ahead of the %s mean; %s in front, %.1f ps" \
                  $name $arrival [expr {$mean - $arrival}] [get_name $clock] $chosen $after]
        puts $edit_file [format "split %s %s %s %.3f %.3f %s" [$driver_inst getName] \
                             $driver_master $chosen $x_um $y_um $name]
    }
}
puts "ECO clock delay buffers for port registers: $delayed_clocks"
close $edit_file
