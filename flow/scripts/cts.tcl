# ----------------------------------------------------------------------------
# cts.tcl
# Regional gates, root buffer and clock trees
# ----------------------------------------------------------------------------

set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/scripts/libraries.tcl
read_db $build_dir/3_place.odb
source flow/scripts/settings.tcl
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Regional gates
# ----------------------------------------------------------------------------

# Mean position of the sinks of a net, in um
proc sink_centroid {net} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "net [$net getName] has no sinks"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# The register that drives a pin, through any repair buffers
proc driving_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        lappend cells $inst
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $cells
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Each gate stands at the centre of its region's registers, so its subtree
# reaches every leaf in the fewest levels, and is sized up to drive it. Its enable register and the
# buffers between them are placed beside it, on the gate's own branch.
foreach region {shared lnk6 lnk5 lnk2} {
    set gate [$block findInst u_clk_rst.u_gate_$region.u_icg]
    if {$gate eq "NULL"} {
        error "regional gate $region not found"
    }
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    lassign [sink_centroid [[$gate findITerm GCLK] getNet]] x y
    place_inst -name [$gate getName] -location [list $x $y] -status PLACED
    set offset 1.0
    foreach inst [driving_cells [$gate findITerm ENA]] {
        place_inst -name [$inst getName] -location [list [expr {$x - $offset}] $y] -status PLACED
        set offset [expr {$offset + 1.0}]
    }
    puts [format "CTS gate %-6s at %6.1f %6.1f" $region $x $y]
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# A root buffer right at the southwest pin keeps the port's own load small.
# It is a master outside the tree builder's list, which otherwise takes the
# net as already built and skips it.
set clock_pin [$block findBTerm core_clk]
lassign [$clock_pin getFirstPinLocation] ok pin_x pin_y
set root_x [expr {double($pin_x) / $dbu + 1.0}]
set root_y [expr {double($pin_y) / $dbu + 2.0}]
insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list $root_x $root_y] -buffer_name clock_root -net_name core_clk_root

# The divider, its output inverter and the mux stand beside the root and
# are sized up for the ctl_clk tree that they drive
set divider [$block findInst {u_clk_rst.u_div.clk_out$_SDFF_PN0_}]
place_inst -name [$divider getName] -location [list [expr {$root_x + 5.0}] $root_y] -status PLACED
place_inst -name u_clk_rst.u_mux_ctl.u_cell -location [list [expr {$root_x + 9.0}] $root_y] -status PLACED
$divider swapMaster [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_SL]
set mux_input [[[[$block findInst u_clk_rst.u_mux_ctl.u_cell] findITerm A1] getNet] getFirstOutput]
set inverter [$mux_input getInst]
if {[string match INV* [[$inverter getMaster] getName]]} {
    $inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
    place_inst -name [$inverter getName] -location [list [expr {$root_x + 7.0}] $root_y] -status PLACED
}

detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Small leaf clusters keep the last stage short. The builder balances the
# ungated branches and the four regions against each other.
set_thread_count 8
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20

set_propagated_clock [all_clocks]

# The divider is a clock source, not a leaf, so it is taken off the built
# tree and given a root buffer of its own at the pin. Left on the tree, it is
# delayed to the leaf latency, and ctl_clk then starts that late.
set divider [$block findInst {u_clk_rst.u_div.clk_out$_SDFF_PN0_}]
set divider_clock [$divider findITerm CLK]
set tree_net [$divider_clock getNet]
$divider_clock disconnect
set divider_net [odb::dbNet_create $block core_clk_divider]
$divider_net setSigType CLOCK
set divider_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] clock_divider_root]
[$divider_root findITerm A] connect [$clock_pin getNet]
[$divider_root findITerm Y] connect $divider_net
$divider_clock connect $divider_net
place_inst -name clock_divider_root -location [list [expr {$root_x + 3.0}] $root_y] -status PLACED
puts "CTS divider taken off [$tree_net getName]"

# ----------------------------------------------------------------------------
# Forwarded control clock
# ----------------------------------------------------------------------------

# Nets of a built tree that drive registers, below a net. The builder's
# dummy loads are buffers with no output net.
proc leaf_nets {net} {
    set leaves {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[leaf_nets $output]
            }
        } else {
            set drives_register 1
        }
    }
    if {$drives_register} {
        lappend leaves $net
    }
    return $leaves
}

# ctl_clk_out is taken from the ctl_clk leaf nearest its pin. Taken at the
# mux, its edge leaves the block a whole tree latency before the AXI
# registers clock, and every AXI input then misses hold by about 200 ps.
set forward_pin [$block findBTerm ctl_clk_out]
lassign [$forward_pin getFirstPinLocation] ok forward_x forward_y
set forward_buffer [[[$forward_pin getNet] getFirstOutput] getInst]
if {![string match BUF* [[$forward_buffer getMaster] getName]]} {
    error "ctl_clk_out is not driven by a port buffer"
}
set mux_net [[[$block findInst u_clk_rst.u_mux_ctl.u_cell] findITerm Y] getNet]
set best_net ""
set best_distance 1e30
foreach leaf [leaf_nets $mux_net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
        puts "CTS leaf net [$leaf getName] has no cell driver"
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $forward_x) + abs($y - $forward_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $leaf
    }
}
if {$best_net eq "" || $best_net eq $mux_net} {
    error "no ctl_clk leaf net below [$mux_net getName]"
}
set forward_input [$forward_buffer findITerm A]
set old_net [$forward_input getNet]
$forward_input disconnect
$forward_input connect $best_net
puts [format "CTS ctl_clk_out moved from %s to %s, %.1f um from its pin" \
    [$old_net getName] [$best_net getName] [expr {$best_distance / $dbu}]]

# The builder's branch to the port buffer is left with no load
set net $old_net
while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    puts "CTS removed [$inst getName], which drove only [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
}

detailed_placement
estimate_parasitics -placement

report_clock_latency -clock core_clk -scenes slow > $report_dir/4_cts_latency.rpt
report_clock_latency -clock ctl_clk -scenes slow >> $report_dir/4_cts_latency.rpt

write_db $build_dir/4_tree.odb
