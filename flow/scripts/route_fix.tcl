# ----------------------------------------------------------------------------
# route_fix.tcl
# Rip-up and reroute of detailed-route violations
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports

source flow/scripts/libraries.tcl
read_db $build_dir/5_route.odb
source flow/scripts/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count 10

# Violations left by the route stage
proc read_violations {report} {
    if {![file exists $report]} {
        error "route_fix: no violation report $report"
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
            error "route_fix: unparsed line in $report: $line"
        }
    }
    close $channel
    return $violations
}

set violations [read_violations $report_dir/5_route_drc.rpt]
puts "ROUTE FIX [llength $violations] violations from the route stage"

# Nets to route again
# Each violation's own nets and every signal net on a cell within 1.5 um of
# it lose their wires. The router found no answer with the neighbours fixed,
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
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set reroute $name $net
        }
    }
    set box [list [expr {round(($x1 - 1.5) * $dbu)}] [expr {round(($y1 - 1.5) * $dbu)}] \
                  [expr {round(($x2 + 1.5) * $dbu)}] [expr {round(($y2 + 1.5) * $dbu)}]]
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
puts "ROUTE FIX [dict size $kept] neighbour nets with a far pin keep their wires"

# Rip-up
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ROUTE FIX [dict size $reroute] nets routed again"

# Reroute
# Fillers come out for the reroute and go back after it, as in the ECO. When
# the router stops on a pin without an access point (DRT-1231), every signal
# net on that pin's cell loses its wire too, and the route is run again.
if {[dict size $reroute]} {
    remove_fillers
    read_guides $build_dir/5_route.guide
    set attempts 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route \
                -output_drc $report_dir/5_route_fix_drc.rpt \
                -droute_end_iter 20 \
                -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        incr attempts
        if {$attempts > 3 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> name pin]} {
            error "route_fix: $message"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "route_fix: no cell $name for DRT-1231"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set reroute [$net getName] $net
            }
        }
        puts "ROUTE FIX no access point on $name/$pin, its nets routed again too"
    }
    set left [llength [read_violations $report_dir/5_route_fix_drc.rpt]]
    puts "ROUTE FIX $left violations after the reroute"

    set fillers {}
    foreach vt {R L SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

write_db $build_dir/5_route_fixed.odb
