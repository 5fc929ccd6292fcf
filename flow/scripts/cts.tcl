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

# Cell flips for wire length come first in the session. At the end of the
# placement stage, after its threaded repair, the same call flipped two cells
# differently in some runs on one input, and on a database just read it
# repeats.
optimize_mirroring
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk points
# ----------------------------------------------------------------------------

# The spine runs east-west across the middle of the core. The shared gate
# stands on it at the middle of its registers' x extent, which keeps its
# farthest register nearest. The trunk ends in the channel between the
# scoreboards' halo and the link zones, and each link gate stands at the
# centre of its zone's registers, fed from the trunk's end. The tree builder
# would move a gate there anyway, since it roots each subtree at the centre
# of its sinks.
set core [$block getCoreArea]
set spine_y [expr {double([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc sink_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "net [$net getName] has no sinks"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

set shared_gate [$block findInst u_clk_rst.u_gate_shared.u_icg]
lassign [sink_box [[$shared_gate findITerm GCLK] getNet]] west south east north
set shared_x [expr {double($west + $east) / 2.0 / $dbu}]

set board_east 0
foreach inst [$block getInsts] {
    if {[string match *u_scoreboard_* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set board_east [expr {max($board_east, [[$inst getBBox] xMax])}]
    }
}
set link_x [expr {double($board_east) / $dbu + 2.3}]

# ----------------------------------------------------------------------------
# Regional gates
# ----------------------------------------------------------------------------

# The register that drives a pin, through any buffers and inverters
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
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $cells
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Each enable register and the buffers before its gate are placed beside the
# gate, east of it, so the enable path stays short
foreach region {shared lnk6 lnk5 lnk2} {
    set gate [$block findInst u_clk_rst.u_gate_$region.u_icg]
    if {$gate eq "NULL"} {
        error "regional gate $region not found"
    }
    if {$region eq "shared"} {
        set x $shared_x
        set y $spine_y
    } else {
        lassign [sink_box [[$gate findITerm GCLK] getNet]] west south east north
        set x [expr {double($west + $east) / 2.0 / $dbu}]
        set y [expr {double($south + $north) / 2.0 / $dbu}]
    }
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    place_inst -name [$gate getName] -location [list $x $y] -status PLACED
    set offset 2.0
    foreach inst [driving_cells [$gate findITerm ENA]] {
        place_inst -name [$inst getName] -location [list [expr {$x + $offset}] $y] -status PLACED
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
set root_buffer [[lindex [[$clock_pin getNet] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]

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

# The divider is a clock source, not a leaf, so it has its own buffer from
# the pin. On the tree it would be delayed to the leaf latency, and ctl_clk
# would start that late.
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
set divider_net [odb::dbNet_create $block core_clk_divider]
$divider_net setSigType CLOCK
set divider_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] clock_divider_root]
[$divider_root findITerm A] connect [$clock_pin getNet]
[$divider_root findITerm Y] connect $divider_net
$divider_clock connect $divider_net
place_inst -name clock_divider_root -location [list [expr {$root_x + 3.0}] $root_y] -status PLACED

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# SLVT BUFx16f stages at most 115 um apart run north from the root to the
# spine and east along it. The stage at the shared gate's point taps the
# shared gate and the ungated branch, and the last stage taps the lnk5 gate,
# the east ungated branch and the test-mode inputs of the link clock muxes.
proc trunk_points {from_x from_y spine_y tap_x end_x step} {
    set points {}
    set rise [expr {$spine_y - $from_y}]
    set count [expr {int(ceil($rise / $step))}]
    for {set index 1} {$index <= $count} {incr index} {
        lappend points [list $from_x [expr {$from_y + $rise * $index / $count}] trunk]
    }
    foreach {west east kind} [list $from_x $tap_x tap $tap_x $end_x end] {
        set count [expr {int(ceil(($east - $west) / $step))}]
        for {set index 1} {$index <= $count} {incr index} {
            lappend points [list [expr {$west + ($east - $west) * $index / $count}] $spine_y \
                [expr {$index == $count ? $kind : "trunk"}]]
        }
    }
    return $points
}

# Every net made here ends in _out. A SPEF names a net's inner nodes
# NET:INDEX, and a reader takes that for pin INDEX of an instance called NET,
# so a net that shared its buffer's name lost its wire in every parasitic read.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_nets {}
set net $root_net
set stage 0
foreach point [trunk_points [expr {$root_x + 1.0}] [expr {$root_y + 2.0}] $spine_y $shared_x $link_x 115.0] {
    lassign $point x y kind
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$stage]
    set output [odb::dbNet_create $block clock_trunk_${stage}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_inst -name clock_trunk_$stage -location [list $x [expr {$y - 1.0}]] -status PLACED
    lappend trunk_nets $net
    set tap($kind) $output
    puts [format "CTS trunk %-2d %-5s at %6.1f %6.1f" $stage $kind $x $y]
    set net $output
    incr stage
}
lappend trunk_nets $net

# The lnk6 and lnk2 gates, 60 um north and south of the trunk's end, each
# get a stage of their own in parallel with the end stage, which drives the
# lnk5 gate. One end stage for all three gave their clock pins an 82 ps slew
# at SS.
set end_input [[[$block findInst clock_trunk_[expr {$stage - 1}]] findITerm A] getNet]
foreach link {lnk6 lnk2} dy {2.0 -4.0} {
    set buffer [odb::dbInst_create $block $trunk_master clock_branch_$link]
    set output [odb::dbNet_create $block clock_branch_${link}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $end_input
    [$buffer findITerm Y] connect $output
    place_inst -name clock_branch_$link -location [list $link_x [expr {$spine_y + $dy}]] -status PLACED
    lappend trunk_nets $output
    set tap($link) $output
}

# The link clock muxes' test-mode inputs lie along the east edge, so they
# get a buffer of their own at the trunk's end, off the trunk's wide rule
set test_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] clock_test_links]
set test_net [odb::dbNet_create $block clock_test_links_out]
$test_net setSigType CLOCK
[$test_buffer findITerm A] connect $tap(end)
[$test_buffer findITerm Y] connect $test_net
place_inst -name clock_test_links -location [list $link_x [expr {$spine_y + 3.0}]] -status PLACED

# Gates and ungated registers move from the root to their taps
set free_sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^clock_(trunk|branch)_} $name] || $name in {u_clk_rst.u_mux_ctl.u_cell clock_test_links}} {
        continue
    }
    if {[regexp {^u_clk_rst\.u_gate_(lnk6|lnk2)\.u_icg$} $name -> link]} {
        $iterm disconnect
        $iterm connect $tap($link)
    } elseif {$name eq "u_clk_rst.u_gate_lnk5.u_icg"} {
        $iterm disconnect
        $iterm connect $tap(end)
    } elseif {[regexp {^u_clk_rst\.u_mux_lnk[0-9]\.u_cell$} $name]} {
        $iterm disconnect
        $iterm connect $test_net
    } elseif {$name eq "u_clk_rst.u_gate_shared.u_icg"} {
        $iterm disconnect
        $iterm connect $tap(tap)
    } else {
        lappend free_sinks $iterm
    }
}

# Ungated registers in the link zones hang on a branch from the trunk's end,
# the rest on one from the shared tap
set free_roots {}
foreach side {west east} x [list $shared_x $link_x] source [list $tap(tap) $tap(end)] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clock_free_$side]
    set net [odb::dbNet_create $block clk_core_free_$side]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    place_inst -name clock_free_$side -location [list $x [expr {$spine_y - 3.0}]] -status PLACED
    dict set free_roots $side $buffer
}
set east_edge [expr {round($link_x * $dbu)}]
foreach iterm $free_sinks {
    set side [expr {[lindex [[$iterm getInst] getLocation] 0] > $east_edge ? "east" : "west"}]
    $iterm disconnect
    $iterm connect [[[dict get $free_roots $side] findITerm Y] getNet]
}
puts "CTS [llength $free_sinks] ungated sinks on clk_core_free_west and clk_core_free_east"

# The builder puts SRAMs on a tree of their own, a level above the
# registers' leaves. Their clock pins are taken off the shared net and joined
# to the nearest register leaf once the tree is built.
set shared_net [[$shared_gate findITerm GCLK] getNet]
set macro_clocks {}
foreach iterm [$shared_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
    }
}
foreach iterm $macro_clocks {
    $iterm disconnect
}
puts "CTS [llength $macro_clocks] SRAM clock pins taken off [$shared_net getName]"

# The trunk is routed at double spacing and default width on M4 to M7.
# Every routing layer of the kit allows only rectangles, and double-width
# wires on M4 and M5 met default-width vias in L-shapes: run9's detailed
# route kept 18 such violations on M4 and M5 over 25 iterations. Double
# width on M6 and M7 (64 nm) is no width that the technology LEF's width
# table lists for those layers (32, 160, 288 nm and up), and its spacing
# table asks 72 nm beside any wire wider than 32 nm, more than that rule's
# 64 nm: run14's ECO route left a same-net jog of the trunk on M6 at 64 nm
# that sign-off's routing check reported.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *1}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The builder makes only the trees below the taps. Leaf clusters of up to 20
# sinks within 40 um give each region few levels. Without a sink buffer the
# builder drives every cluster and level with the root's BUFx16f (1,162
# cells, 372.7 um2 in run25). A trial on run25's placement with BUFx8 at the
# clusters gave 980 BUFx8 and 181 BUFx16f (229.6 um2), the same latencies
# after the tree (shared region 309.7 to 364.4 ps, against 314.5 to 363.8),
# 4 register clock pins over 40 ps at the slow corner against 52, and 227 um2
# less at global route with setup +25.65 ps and hold +10.01 ps.
set tree_nets {clk_core_free_west clk_core_free_east}
foreach region {shared lnk6 lnk5 lnk2} {
    lappend tree_nets [[[[$block findInst u_clk_rst.u_gate_$region.u_icg] findITerm GCLK] getNet] getName]
}
foreach mux {ctl lnk6 lnk5 lnk2} {
    lappend tree_nets [[[[$block findInst u_clk_rst.u_mux_$mux.u_cell] findITerm Y] getNet] getName]
}

set_thread_count 8
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_buffer BUFx8_ASAP7_75t_SL \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

set_propagated_clock [all_clocks]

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

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net above the nearest register leaf, so it is clocked at the leaf latency
set shared_leaves [leaf_nets [[$shared_gate findITerm GCLK] getNet]]
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_index 0
foreach iterm $macro_clocks {
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach leaf $shared_leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_master clock_sram_$sram_index]
    set net [odb::dbNet_create $block clock_sram_${sram_index}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -3.0 : 3.0}]
    set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
    place_inst -name clock_sram_$sram_index \
        -location [list [expr {double($edge) / $dbu + $side}] [expr {double($pin_y) / $dbu}]] -status PLACED
    puts [format "CTS %s clock on clock_sram_%d, fed from %s" [[$iterm getInst] getName] $sram_index [$parent getName]]
    incr sram_index
}

# ----------------------------------------------------------------------------
# Region balance
# ----------------------------------------------------------------------------

# The builder balances each tree alone. The latest sink of any region sets
# the insertion delay and is left as it is. The ungated branches get SLVT
# BUFx2 delay buffers ahead of their roots, one at a time, up to that latest
# sink, so that the port budgets, which are taken from the mean arrival, hold
# at the gate controls. A gated region whose earliest sink arrives more than
# 70 ps before the latest sink is delayed the same way, as long as its own
# latest sink stays within 4 ps of it. The ungated branches stop 4 ps short of
# the latest sink, so that they never set the insertion delay (run9 trial t3:
# 349.7 ps and 43.9 ps of skew at placement, against 352.8 ps and 47.6 ps).
proc tree_range {net} {
    set arrivals {}
    foreach leaf [leaf_nets $net] {
        foreach pin [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction==input"] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        error "no sink arrivals below [$net getName]"
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc region_range {root} {
    set inst [$root getInst]
    set output [expr {[string match clock_free_* [$inst getName]] ? "Y" : "GCLK"}]
    set range [tree_range [[$inst findITerm $output] getNet]]
    puts [format "CTS region %-34s %6.1f to %6.1f ps" [$inst getName] {*}$range]
    return $range
}

set region_roots [dict create \
    free_west [[dict get $free_roots west] findITerm A] free_east [[dict get $free_roots east] findITerm A]]
foreach region {shared lnk6 lnk5 lnk2} {
    dict set region_roots $region [[$block findInst u_clk_rst.u_gate_$region.u_icg] findITerm CLK]
}
estimate_parasitics -placement
set ranges [dict map {region root} $region_roots {region_range $root}]
set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delay_step 16.0
dict for {region root} $region_roots {
    lassign [dict get $ranges $region] early late
    set ungated [string match free_* $region]
    for {set step 0} {($ungated || $early < $latest - 70.0) && $late + $delay_step <= $latest + ($ungated ? -4.0 : 4.0)} {incr step} {
        set buffer [odb::dbInst_create $block $delay_master clock_delay_${region}_$step]
        set delayed [odb::dbNet_create $block clock_delay_${region}_${step}_out]
        $delayed setSigType CLOCK
        set net [$root getNet]
        $root disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $root connect $delayed
        lassign [[$root getInst] getLocation] x y
        place_inst -name clock_delay_${region}_$step \
            -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu + 1.0}]] -status PLACED
        estimate_parasitics -placement
        lassign [region_range $root] early late
    }
    puts [format "CTS balance %-10s %6.1f to %6.1f ps, latest %6.1f ps" $region $early $late $latest]
}

detailed_placement
estimate_parasitics -placement

report_clock_latency -clock core_clk -scenes slow > $report_dir/4_cts_latency.rpt
report_clock_latency -clock ctl_clk -scenes slow >> $report_dir/4_cts_latency.rpt

write_db $build_dir/4_tree.odb
