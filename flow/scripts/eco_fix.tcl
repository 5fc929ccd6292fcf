# ----------------------------------------------------------------------------
# eco_fix.tcl
# Rip-up and reroute of the violations that the ECO's reroute left
# ----------------------------------------------------------------------------

# The rip-up of route_fix.tcl, on the database that eco_apply.tcl wrote, which
# it rewrites in place. In run20 the ECO's reroute ended its 25 iterations
# with 17 violations (shorts, spacing and end-of-line rules on M2 and M4)
# at x = 144.0 to 145.8 um, y = 69.5 to 72.4 um, where the cells moved from
# under the keep-out decaps beside the VDD strap had been legalized. A
# database with none is left as it is.

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports

# The round's file prefix (eco.tcl) and the database that its apply wrote
foreach name {ECO_PREFIX ECO_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_fix: $name is not set"
    }
}
set eco_prefix $::env(ECO_PREFIX)
set eco_output $::env(ECO_OUTPUT)

source flow/scripts/libraries.tcl
read_db $build_dir/$eco_output.odb
source flow/scripts/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count 10

# Violations left by the route stage
proc read_violations {report} {
    if {![file exists $report]} {
        error "eco_fix: no violation report $report"
    }
    set violations {}
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            # Names keep their escaped brackets, as the database holds them
            set nets {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend nets $name
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x1 y1 x2 y2 layer]} {
            lappend violations [list $x1 $y1 $x2 $y2 $layer $nets]
        } elseif {[regexp {violation type} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            close $channel
            error "eco_fix: unparsed line in $report: $line"
        }
    }
    close $channel
    return $violations
}

set violations [read_violations $report_dir/${eco_prefix}_drc.rpt]
puts "ECO FIX [llength $violations] violations from the ECO's reroute"
# The next round reads the guides and the violations that the database was
# left with under this stage's names, so a database with no violation
# passes on those of the ECO's reroute
if {[llength $violations] == 0} {
    file copy -force $build_dir/${eco_prefix}.guide $build_dir/${eco_prefix}_fix.guide
    file copy -force $report_dir/${eco_prefix}_drc.rpt $report_dir/${eco_prefix}_fix_drc.rpt
    exit
}

# Nets to route again
# Each violation's own nets and every signal net on a cell within 2.0 um of
# it lose their wires (1.5 um in the route-fix stage, which left one of
# three; these lie among cells that the ECO packed closer). The router
# found no answer with the neighbours fixed,
# so they are routed again with it. A neighbour net with a pin more than
# 10 um from the violation keeps its wire: in run16 a 25-pin scan enable net
# was routed again, and the router stopped (DRT-1231) on a pin of it 50 um
# away that it found no access point for.
proc near {box iterm dbu} {
    set reach [expr {round(10.0 * $dbu)}]
    set bbox [$iterm getBBox]
    return [expr {[$bbox xMax] >= [lindex $box 0] - $reach && [$bbox xMin] <= [lindex $box 2] + $reach
                  && [$bbox yMax] >= [lindex $box 1] - $reach && [$bbox yMin] <= [lindex $box 3] + $reach}]
}

set reroute [dict create]
set kept [dict create]
foreach violation $violations {
    lassign $violation x1 y1 x2 y2 layer nets
    # A violation's own clock nets are routed again too. run26's ECO reroute
    # left 63 of its 68 violations between the tree's root and branch nets
    # and the rails, which no signal net's reroute reaches.
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set reroute $name $net
        }
    }
    set box [list [expr {round(($x1 - 2.0) * $dbu)}] [expr {round(($y1 - 2.0) * $dbu)}] \
                  [expr {round(($x2 + 2.0) * $dbu)}] [expr {round(($y2 + 2.0) * $dbu)}]]
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        if {[$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2]
            || [$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set local 1
            foreach other [$net getITerms] {
                if {![near $box $other $dbu]} {
                    set local 0
                    break
                }
            }
            if {$local} {
                dict set reroute [$net getName] $net
            } else {
                dict set kept [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $reroute] {
    dict unset kept $name
}
puts "ECO FIX [dict size $kept] neighbour nets with a far pin keep their wires"

# Rip-up
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO FIX [dict size $reroute] nets routed again"

# Reroute
# Fillers come out for the reroute and go back after it, as in the ECO. When
# the router stops on a pin without an access point (DRT-1231), every signal
# net on that pin's cell loses its wire too, and the route is run again.
if {[dict size $reroute]} {
    remove_fillers
    # eco_apply.tcl writes the guides that its reroute took: the route
    # stage's, with a box round the pins of each net that it routed again
    set guide_file $build_dir/${eco_prefix}.guide
    if {![file exists $guide_file]} {
        error "eco_fix: no guides $guide_file from the ECO's reroute"
    }
    # Every net routed again here also gets a box around its pins and 1 um
    # more on M1 to M4, so that the router may leave the global route's
    # tiles beside a violation (run20: the ECO's reroute, held to the route
    # stage's guides for cells that had moved up to 10 um, left 17
    # violations, and a rip-up with those guides did not converge).
    set margin [expr {round(1.0 * $dbu)}]
    set extra [dict create]
    dict for {name net} $reroute {
        # A net with one pin (an unread output) has no guide, and a box
        # for it stops the router (DRT-0222). A clock net keeps the route
        # stage's guides on its own layers.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getSigType] eq "CLOCK"} {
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
        if {$x1 > $x2} {
            continue
        }
        set boxes {}
        foreach layer {M1 M2 M3 M4} {
            lappend boxes [format "%d %d %d %d %s" $x1 $y1 $x2 $y2 $layer]
        }
        dict set extra $name $boxes
    }

    # One pass over the guide text puts each net's boxes after its opening
    # bracket. Inserting them into the 40 MB text one net at a time had run
    # 26 minutes for 4,152 nets when run26 was stopped.
    set channel [open $guide_file]
    set lines {}
    set previous ""
    set placed [dict create]
    while {[gets $channel line] >= 0} {
        lappend lines $line
        if {$line eq "(" && [dict exists $extra $previous]} {
            lappend lines {*}[dict get $extra $previous]
            dict set placed $previous 1
        }
        set previous $line
    }
    close $channel
    dict for {name boxes} $extra {
        if {![dict exists $placed $name]} {
            lappend lines $name ( {*}$boxes )
        }
    }
    set channel [open $build_dir/${eco_prefix}_fix.guide w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "ECO FIX guides from [file tail $guide_file], with boxes for the nets routed again"
    read_guides $build_dir/${eco_prefix}_fix.guide

    # Nets that keep their wires are held to the default rule while the
    # router runs, for the reason given in eco_apply.tcl
    set held_rules [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $reroute [$net getName]]} {
            dict set held_rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "ECO FIX nets held to the default rule while they keep their wires: [dict size $held_rules]"
    set attempts 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $report_dir/${eco_prefix}_fix_drc.rpt \
                -droute_end_iter 20 \
                -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        incr attempts
        if {$attempts > 3 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> name pin]} {
            error "eco_fix: $message"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_fix: no cell $name for DRT-1231"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set reroute [$net getName] $net
            }
        }
        puts "ECO FIX no access point on $name/$pin, its nets routed again too"
    }
    set left [llength [read_violations $report_dir/${eco_prefix}_fix_drc.rpt]]
    dict for {name rule} $held_rules {
        [$block findNet $name] setNonDefaultRule $rule
    }
    puts "ECO FIX $left violations after the reroute"

    set fillers {}
    foreach vt {R L SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
} else {
    # The violations stay for the next round, which routes them again
    file copy -force $build_dir/${eco_prefix}.guide $build_dir/${eco_prefix}_fix.guide
    file copy -force $report_dir/${eco_prefix}_drc.rpt $report_dir/${eco_prefix}_fix_drc.rpt
}

write_db $build_dir/$eco_output.odb
write_def $build_dir/$eco_output.def
write_verilog $build_dir/$eco_output.v
