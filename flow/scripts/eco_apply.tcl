# ----------------------------------------------------------------------------
# eco_apply.tcl
# Final database from the routed one, the ECO swaps and the physical edits
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports

# The round's input database, its file prefix, the violations that its
# input was left with, the guides that its input was routed with, and the
# name of the database, DEF and netlist that it writes (flow.mk and
# slew_passes.sh): in the first round the route stage's files and 6_eco1, in
# each later round or slew pass the previous one's files and its own name
foreach name {ECO_INPUT ECO_PREFIX ECO_VIOLATIONS ECO_GUIDE ECO_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_apply: $name is not set"
    }
}
set eco_input  $::env(ECO_INPUT)
set eco_prefix $::env(ECO_PREFIX)

source flow/scripts/libraries.tcl
read_db $build_dir/$eco_input
source flow/scripts/settings.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each line names an instance and its new master of the same outline
set swaps 0
set swap_file [open $build_dir/${eco_prefix}_swaps.txt r]
while {[gets $swap_file line] >= 0} {
    # Split on the space, since a list read would take the backslashes of
    # escaped names
    lassign [split [string trim $line] " "] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} {
        error "ECO swap failed: $name to $master"
    }
    incr swaps
}
close $swap_file
puts "ECO swaps applied: $swaps"

# ----------------------------------------------------------------------------
# Physical edits
# ----------------------------------------------------------------------------

# Violations of a router's report, each as a box and its nets
proc read_drc_report {report} {
    if {![file exists $report]} {
        error "eco_apply: no violation report $report"
    }
    set violations {}
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set nets {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend nets $name
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x1 y1 x2 y2 layer]} {
            lappend violations [list $x1 $y1 $x2 $y2 $layer $nets]
        } elseif {[regexp {violation type} $line] || [string trim $line] eq ""} {
            continue
        } else {
            close $channel
            error "eco_apply: unparsed line in $report: $line"
        }
    }
    close $channel
    return $violations
}

# Whether a violation's nets name a supply
proc supply_violation {nets} {
    return [expr {"VDD" in $nets || "VSS" in $nets}]
}

# The fewest decap cells of the least total width that cover a number of
# sites, from the regular threshold voltage's decaps
proc keepout_masters {sites site_width} {
    set db [ord::get_db]
    set choices {}
    foreach name {DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        set master [$db findMaster ${name}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "ECO keep-out: no master ${name}_ASAP7_75t_R"
        }
        lappend choices [list $master [expr {[$master getWidth] / $site_width}]]
    }
    set best {}
    set best_width 1e9
    foreach first $choices {
        foreach second [concat [list {}] $choices] {
            set picked [list [lindex $first 0]]
            set width [lindex $first 1]
            if {$second ne {}} {
                lappend picked [lindex $second 0]
                incr width [lindex $second 1]
            }
            if {$width >= $sites && ($width < $best_width
                                     || ($width == $best_width && [llength $picked] < [llength $best]))} {
                set best $picked
                set best_width $width
            }
        }
    }
    if {$best eq {}} {
        error "ECO keep-out: no two decaps cover $sites sites"
    }
    return $best
}

# Resizes, buffers and clock moves chosen by eco.tcl
set resizes {}
set buffers {}
set clock_moves {}
set splits {}
set edit_file [open $build_dir/${eco_prefix}_edits.txt r]
while {[gets $edit_file line] >= 0} {
    set fields [split [string trim $line] " "]
    switch -- [lindex $fields 0] {
        resize {
            lappend resizes [lrange $fields 1 2]
        }
        buffer {
            lappend buffers [lrange $fields 1 2]
        }
        clock {
            lappend clock_moves [lrange $fields 1 3]
        }
        split {
            if {[llength $fields] < 7} {
                error "eco_apply: split names no load: $line"
            }
            lappend splits [lrange $fields 1 end]
        }
        default {
            error "eco_apply: unparsed edit: $line"
        }
    }
}
close $edit_file

# The route stage's last violations. Each stood where repair buffers crowd
# a row of registers (run10: two spacing violations beside the lnk5
# scoreboard's read registers, which two rounds of rerouting only moved), so
# the cells within 0.5 um of each are spread by two sites a side, and the
# nets of every cell within 1.5 um are routed again. The ECO's reroute is
# the route-fix stage of earlier builds: that stage ran the router's two
# full-die iterations (about an hour at ten threads) for the same kind of
# rip-up that this reroute does anyway.
set violations [read_drc_report $build_dir/$::env(ECO_VIOLATIONS)]
puts "ECO [llength $resizes] resizes, [llength $buffers] buffers, [llength $splits] splits, [llength $clock_moves] clock moves, [llength $violations] route violations"

set changed_nets [dict create]
proc mark_net {net} {
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::changed_nets [$net getName] $net
    }
}

if {[llength $resizes] || [llength $buffers] || [llength $splits] || [llength $clock_moves] || [llength $violations]} {
    remove_fillers

    # Only the edited cells may move in legalization
    set locked {}
    set before [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        dict set before [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
    }

    foreach resize $resizes {
        lassign $resize name master
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} {
            error "ECO resize failed: $name to $master"
        }
        $inst setPlacementStatus PLACED
    }

    # Each buffer is placed on its driver and takes over the driver's net,
    # so the net keeps its name and loads; the new net from the driver to
    # the buffer gets its guide below.
    foreach edit $buffers {
        lassign $edit name master
        set inst [$block findInst $name]
        set output ""
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                    set output $iterm
                }
            }
        }
        if {$output eq ""} {
            error "ECO buffer failed: $name has no driven net"
        }
        set net [$output getNet]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] \
            -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_slew_buffer -net_name eco_slew_net
        set buffer [[$net getFirstOutput] getInst]
        if {[[$buffer getMaster] getName] ne $master || [[$output getNet] getName] eq [$net getName]} {
            error "ECO buffer failed: $name did not get a $master on [$net getName]"
        }
        $buffer setPlacementStatus PLACED
        mark_net $net
        mark_net [$output getNet]
        puts "ECO buffer: [$buffer getName] $master on [$net getName], driven by $name through [[$output getNet] getName]"
    }

    # Each split resizes the driver and puts a buffer at the centroid of the
    # loads that eco.tcl names, which it then drives on a net of its own
    foreach edit $splits {
        set load_names [lassign $edit name master buffer_master x y]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} {
            error "ECO split failed: $name to $master"
        }
        $inst setPlacementStatus PLACED
        set load_pins {}
        set load_iterms {}
        set load_insts {}
        set net ""
        foreach load $load_names {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $load]]
            if {[llength $pin] != 1} {
                error "ECO split failed: no single pin $load"
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "ECO split failed: no connected pin $load"
            }
            if {$net eq ""} {
                set net [$iterm getNet]
            } elseif {[$iterm getNet] ne $net} {
                error "ECO split failed: $load is not on [$net getName]"
            }
            lappend load_pins $pin
            lappend load_iterms $iterm
            lappend load_insts [$iterm getInst]
        }
        insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_master] 0] \
            -load_pins $load_pins -location [list $x $y] \
            -buffer_name eco_split_buffer -net_name eco_split_net
        set new_net [[lindex $load_iterms 0] getNet]
        set buffer [[$new_net getFirstOutput] getInst]
        if {$new_net eq $net || [[$buffer getMaster] getName] ne $buffer_master} {
            error "ECO split failed: the loads of [$net getName] did not get a $buffer_master"
        }
        $buffer setPlacementStatus PLACED
        mark_net $net
        mark_net $new_net
        puts "ECO split: $name to $master, [$buffer getName] $buffer_master at ($x, $y) um drives [llength $load_pins] loads of [$net getName] on [$new_net getName]"
    }

    set spread 0
    foreach violation $violations {
        lassign $violation x1 y1 x2 y2 layer nets
        foreach name $nets {
            mark_net [$block findNet $name]
        }
        foreach {reach action} {1.5 reroute 0.5 spread} {
            set box [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
                          [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
            foreach inst [$block getInsts] {
                set bbox [$inst getBBox]
                if {[$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2]
                    || [$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]
                    || [[$inst getMaster] getType] ne "CORE"} {
                    continue
                }
                if {$action eq "reroute"} {
                    foreach iterm [$inst getITerms] {
                        mark_net [$iterm getNet]
                    }
                } elseif {[$inst getPlacementStatus] eq "LOCKED" && ![supply_violation $nets]} {
                    # The placer's own procedure takes names through the
                    # timer, which misses escaped ones, so the padding is set
                    # on the database instance
                    dpl::set_padding_inst $inst 2 2
                    $inst setPlacementStatus PLACED
                    incr spread
                }
            }
        }
    }
    puts "ECO cells spread beside the route violations: $spread"

    # A violation with a supply net lies on a strap's via stack, and
    # spreading the cells beside it only moved it: run19 had three after the
    # route, one after the route-fix stage and one after the ECO's reroute,
    # all on the VDD strap on M5 at x = 147.3 um, between y = 72.1 and
    # 75.3 um, in rows whose cells left no room between the stack's M3 and
    # M4 landings and their own pins. So no signal pin may sit under the
    # stack there: each row within 3.5 um (the reroutes' largest move along
    # the strap, 3.2 um) of a supply violation of the route stage gets
    # fixed decap cells over the violation's width and 0.25 um each side,
    # and the cells under them are legalized away.
    set supply_boxes {}
    foreach violation $violations {
        lassign $violation x1 y1 x2 y2 layer nets
        if {[supply_violation $nets]} {
            lappend supply_boxes [list [expr {$x1 - 0.25}] [expr {$y1 - 3.5}] [expr {$x2 + 0.25}] [expr {$y2 + 3.5}]]
        }
    }
    set keepouts 0
    set keepout_moved 0
    set keepout_boxes {}
    foreach box $supply_boxes {
        lassign $box bx1 by1 bx2 by2
        # The cells that reach into the box, taken once
        set near {}
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            if {[$bbox xMax] > ($bx1 - 2.0) * $dbu && [$bbox xMin] < ($bx2 + 2.0) * $dbu
                && [$bbox yMax] > $by1 * $dbu && [$bbox yMin] < $by2 * $dbu} {
                lappend near $inst
            }
        }
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set row_y1 [expr {double([$row_box yMin]) / $dbu}]
            set row_y2 [expr {double([$row_box yMax]) / $dbu}]
            if {$row_y2 <= $by1 || $row_y1 >= $by2} {
                continue
            }
            set site_width [[$row getSite] getWidth]
            set sites [expr {int(ceil(($bx2 - $bx1) * $dbu / $site_width))}]
            set masters [keepout_masters $sites $site_width]
            set width 0
            foreach master $masters {
                incr width [$master getWidth]
            }
            set row_x [$row_box xMin]
            set x [expr {$row_x + $site_width * int(floor((($bx1 + $bx2) / 2.0 * $dbu - $width / 2.0 - $row_x) / $site_width))}]
            set x_end [expr {$x + $width}]
            # A row already kept out by an earlier box is left as it is, and
            # so is one with a fixed cell (a tap) in the way
            set skip 0
            foreach taken $keepout_boxes {
                lassign $taken tx1 ty tx2
                if {$ty == [$row_box yMin] && $tx2 > $x && $tx1 < $x_end} {
                    set skip 1
                }
            }
            set under {}
            foreach inst $near {
                set bbox [$inst getBBox]
                if {[$bbox xMax] <= $x || [$bbox xMin] >= $x_end || [$bbox yMax] <= [$row_box yMin]
                    || [$bbox yMin] >= [$row_box yMax] || [[$inst getMaster] getType] ne "CORE"} {
                    continue
                }
                if {[$inst getPlacementStatus] in {FIRM COVER}} {
                    puts "ECO keep-out: row [$row getName] left, [$inst getName] is fixed there"
                    set skip 1
                }
                lappend under $inst
            }
            if {$skip} {
                continue
            }
            foreach inst $under {
                $inst setPlacementStatus PLACED
                incr keepout_moved
            }
            lappend keepout_boxes [list $x [$row_box yMin] $x_end]
            foreach master $masters {
                set inst [odb::dbInst_create $block $master eco_keepout_$keepouts]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$row_box yMin]
                $inst setPlacementStatus FIRM
                incr x [$master getWidth]
                incr keepouts
            }
        }
    }
    puts "ECO keep-out decaps under the supply violations: $keepouts, cells to move from under them: $keepout_moved"

    foreach move $clock_moves {
        lassign $move name term net_name
        set iterm [[$block findInst $name] findITerm $term]
        set net [$block findNet $net_name]
        if {$iterm eq "NULL" || $net eq "NULL"} {
            error "ECO clock move failed: $name/$term to $net_name"
        }
        mark_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        mark_net $net
    }

    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Every net on a cell that moved or changed master is routed again
    set moved 0
    foreach inst [$block getInsts] {
        set now [concat [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            mark_net [$iterm getNet]
        }
    }
    puts "ECO cells moved or resized: $moved"

    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO nets routed again: [dict size $changed_nets]"

    # Guides: the route stage's for every net, and for each net routed
    # again a box around its pins and 1 um more on M1 to M4, so that moved
    # and new cells are inside their nets' guides. In run20 the cells
    # legalized from under the keep-out decaps (up to 10.3 um) had only the
    # route stage's guides at their old places, and the reroute took 112
    # minutes and left 17 violations among them. run21 took the guides of an
    # incremental global route instead (global_route -start_incremental and
    # -end_incremental): in a session that reads a routed database it counts
    # every wire as a blockage, so it saw the region full and sent nets round
    # the scoreboards (a 12 um net to 236 um, a clock leaf net from 24 to
    # 170 um), which broke hold by 29 ps and the scan enable's slew. A box
    # bounds each net to its pins.
    set channel [open $build_dir/$::env(ECO_GUIDE)]
    set guides [read $channel]
    close $channel
    set margin [expr {round(1.0 * $dbu)}]
    set boxed 0
    dict for {name net} $changed_nets {
        # A net with one pin (an unread output) has no guide, and a box
        # for it stops the router (DRT-0222)
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set x1 1e12
        set y1 1e12
        set x2 -1e12
        set y2 -1e12
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x1 [expr {min($x1, [$box xMin] - $margin)}]
            set y1 [expr {min($y1, [$box yMin] - $margin)}]
            set x2 [expr {max($x2, [$box xMax] + $margin)}]
            set y2 [expr {max($y2, [$box yMax] + $margin)}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x1 [expr {min($x1, [$box xMin] - $margin)}]
            set y1 [expr {min($y1, [$box yMin] - $margin)}]
            set x2 [expr {max($x2, [$box xMax] + $margin)}]
            set y2 [expr {max($y2, [$box yMax] + $margin)}]
        }
        set boxes ""
        foreach layer {M1 M2 M3 M4} {
            append boxes [format "%d %d %d %d %s\n" $x1 $y1 $x2 $y2 $layer]
        }
        set head "\n[$net getName]\n(\n"
        set position [string first $head $guides]
        if {$position >= 0} {
            set position [expr {$position + [string length $head]}]
            set guides "[string range $guides 0 [expr {$position - 1}]]$boxes[string range $guides $position end]"
        } else {
            append guides "[$net getName]\n(\n$boxes)\n"
        }
        incr boxed
    }
    set channel [open $build_dir/${eco_prefix}.guide w]
    puts -nonewline $channel $guides
    close $channel
    puts "ECO guides: the route stage's, with boxes for $boxed nets routed again"
    read_guides $build_dir/${eco_prefix}.guide

    # The clock tree's root and branch nets carry the tree's non-default rule
    # (double spacing). Read back from the database, their wires beside the
    # buffers' pins, which the route stage had drawn at the default spacing
    # where it tapered them, count as violations of that rule, so the router
    # routed those nets again: in run26's ECO and in a second apply of other
    # edits on the same database, 29 clock nets changed, none of them edited,
    # and the same 68 violations between them and the rails were left. Nets
    # that keep their wires are held to the default rule while the router
    # runs and get their rule back before the database is written; nets
    # routed again keep theirs.
    set held_rules [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $changed_nets [$net getName]]} {
            dict set held_rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "ECO nets held to the default rule while they keep their wires: [dict size $held_rules]"

    # When the router stops on a pin without an access point (DRT-1231),
    # every signal net on that pin's cell loses its wire too, and the route
    # is run again
    set_thread_count 10
    set attempts 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $report_dir/${eco_prefix}_drc.rpt \
                -droute_end_iter 25 \
                -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        incr attempts
        if {$attempts > 3 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> name pin]} {
            error "eco_apply: $message"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_apply: no cell $name for DRT-1231"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "ECO no access point on $name/$pin, its nets routed again too"
    }
    puts "ECO route violations left: [llength [read_drc_report $report_dir/${eco_prefix}_drc.rpt]]"
    dict for {name rule} $held_rules {
        [$block findNet $name] setNonDefaultRule $rule
    }

    # Fill as the route stage does
    set fillers {}
    foreach vt {R L SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
} else {
    # Nothing to route: the next stage and round read the input's guides
    # and an empty violation report under this round's names
    file copy -force $build_dir/$::env(ECO_GUIDE) $build_dir/${eco_prefix}.guide
    close [open $report_dir/${eco_prefix}_drc.rpt w]
}

check_placement -verbose

write_db $build_dir/$::env(ECO_OUTPUT).odb
write_def $build_dir/$::env(ECO_OUTPUT).def
write_verilog $build_dir/$::env(ECO_OUTPUT).v
