# ----------------------------------------------------------------------------
# scan_shift.tcl
# Netlist and chain order for the shift simulation
# ----------------------------------------------------------------------------

set_thread_count 4

set build_dir $::env(SCAN_BUILD)
set chains    20

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set missing {}
for {set index 0} {$index < $chains} {incr index} {
    foreach port [list scan_in\[$index\] scan_out\[$index\]] {
        if {[$block findBTerm $port] eq "NULL"} {
            lappend missing $port
        }
    }
}
if {[llength $missing]} {
    error "no port [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no model and are left out
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $build_dir/netlist.v

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Repair may put buffers or inverters on a QN net, so each step searches
# through them for the next SI pin or the chain's scan_out port
proc next_stop {net} {
    set queue [list [list $net 0]]
    set seen  [list [$net getName]]
    set stops {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend stops [list $inst $inverted]
                }
                continue
            }
            set stage_inverts [string match INV* $master]
            if {!$stage_inverts && ![string match BUF* $master] && ![string match HB* $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && [$next getName] ni $seen} {
                    lappend seen [$next getName]
                    lappend queue [list $next [expr {$inverted ^ $stage_inverts}]]
                }
            }
        }
    }
    return $stops
}

set order_file  [open $build_dir/chains.txt w]
set length_file [open $build_dir/lengths.hex w]
set total 0

for {set index 0} {$index < $chains} {incr index} {
    set net       [[$block findBTerm scan_in\[$index\]] getNet]
    set flops     {}
    set inversions 0
    set problem   ""
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "unconnected after [llength $flops] flops"
            break
        }
        set stops [next_stop $net]
        if {[llength $stops] != 1} {
            set problem "net [$net getName] reaches [llength $stops] SI pins or scan ports"
            break
        }
        lassign [lindex $stops 0] stop inverted
        incr inversions $inverted
        if {$stop eq "scan_out\[$index\]"} {
            break
        }
        if {[string match scan_out* $stop]} {
            set problem "ends on $stop"
            break
        }
        if {[llength $flops] > 4000} {
            set problem "loops"
            break
        }
        lappend flops [$stop getName]
        set net [[$stop findITerm QN] getNet]
    }

    # A chain that cannot be traced is given length 0
    if {$problem eq ""} {
        set length [llength $flops]
        incr total $length
        puts "SCAN trace chain $index: $length flops, $inversions inversions outside the flops"
    } else {
        set length 0
        puts "SCAN trace chain $index: $problem"
    }
    puts $length_file [format %x $length]
    puts $order_file "chain $index length $length inversions $inversions $problem"
    foreach name $flops {
        puts $order_file "  $name"
    }
}

close $order_file
close $length_file

# Scan flops outside every chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set count_file [open $build_dir/scan_flops.txt w]
puts $count_file $scan_flops
close $count_file
puts "SCAN trace $total flops in $chains chains, $scan_flops scan flops in the database"
