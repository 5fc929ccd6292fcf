# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location, one clock per chain
# ----------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)

source flow/scripts/libraries.tcl
read_db $build_dir/3_global.odb
source flow/scripts/settings.tcl
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chain index and clock, in port order west to east. The SDCs time each
# chain's ports on the same clock.
set chain_clocks {
    0  ctl_clk
    1  core_clk  2  core_clk  3  core_clk  4  core_clk
    5  core_clk  6  core_clk  7  core_clk  8  core_clk
    9  core_clk  10 core_clk  11 core_clk  12 core_clk
    13 core_clk  14 core_clk  15 core_clk  16 core_clk
    17 lnk6_clk  18 lnk5_clk  19 lnk2_clk
}
set max_length 1000

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] $inst
    }
}

set clock_of [dict create]
foreach clock [lsort -unique [dict values $chain_clocks]] {
    foreach cell [all_registers -clock $clock -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {![dict exists $scan_flops $name]} {
            continue
        }
        if {[dict exists $clock_of $name]} {
            error "scan flop $name is clocked by both [dict get $clock_of $name] and $clock"
        }
        dict set clock_of $name $clock
    }
}
dict for {name inst} $scan_flops {
    if {![dict exists $clock_of $name]} {
        error "scan flop $name has no clock of a chain"
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock's flops are cut into vertical slabs of equal count, one per
# chain, west to east. A chain runs north up the west half of its slab and
# back south down the east half, so both of its ends lie by the south edge.
set chains [dict create]
foreach clock [lsort -unique [dict values $chain_clocks]] {
    set indices {}
    dict for {index chain_clock} $chain_clocks {
        if {$chain_clock eq $clock} {
            lappend indices $index
        }
    }

    set placed {}
    dict for {name chain_clock} $clock_of {
        if {$chain_clock eq $clock} {
            lappend placed [list $name {*}[centre [dict get $scan_flops $name]]]
        }
    }
    set placed [lsort -integer -index 1 $placed]
    set count [llength $placed]
    set per_chain [expr {($count + [llength $indices] - 1) / [llength $indices]}]
    if {$per_chain > $max_length} {
        error "$count $clock flops need chains of $per_chain, more than $max_length"
    }

    set start 0
    foreach index $indices {
        set slab [lrange $placed $start [expr {$start + $per_chain - 1}]]
        set half [expr {[llength $slab] / 2}]
        set west [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $slab $half end]]
        set order {}
        foreach entry [concat $west $east] {
            lappend order [lindex $entry 0]
        }
        dict set chains $index $order
        incr start $per_chain
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {index order} $chains {
    set previous [port_net scan_in\[$index\]]
    foreach name $order {
        set inst [dict get $scan_flops $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block $name.scan_out]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low through a port buffer. The buffer is kept and
    # fed from the chain's last flop, and a bare tie is replaced by a buffer.
    set out_net [port_net scan_out\[$index\]]
    set driver [net_driver $out_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        [$buffer findITerm Y] connect $out_net
    }
    [$buffer findITerm A] connect $previous
    set pin_box [[lindex [[$block findBTerm scan_out\[$index\]] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    puts "SCAN chain $index [dict get $chain_clocks $index] [llength $order] flops"
}

# Ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# With the scan ports driven, every endpoint must be constrained
file mkdir $build_dir/reports
check_constraint_coverage $build_dir/reports/3_stitch_check_setup.rpt

write_db $build_dir/3_stitch.odb
