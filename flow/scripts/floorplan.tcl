# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, taps and power grid
# ----------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
source flow/scripts/libraries.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design pewaukee_rtwt

# The buffers that synthesis leaves (ABC's fanout buffers and the pass-through
# buffers of insbuf) carry no function; the placement's repair buffers what
# its wires need. run24's final database still held 19,215 of them,
# 1,403 um2 or 3.2 points of utilization. In the placement trial run25 the
# placed database read 54.9% in the floorplan check (run23: 57.0%), with
# 7,953 repair buffers where run23 had 2,711, and setup at -9.14 ps after
# the placement's repair (run23: -0.82 ps), on the same endpoint; at global
# route 56.8% (run23: 58.8%), setup +24.63 ps and hold +10.01 ps.
set synth_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] == 0 && [string match BUF* [[$inst getMaster] getName]]} {
        incr synth_buffers
    }
}
# Synthesis leaves one tie cell for each constant, and buffers between it
# and its loads: each load gets its own tie cell first, so that removing the
# buffers cannot join a constant's loads into one net with an output port.
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
remove_buffers
set kept_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] == 0 && [string match BUF* [[$inst getMaster] getName]]} {
        incr kept_buffers
    }
}
puts "FLOORPLAN synthesis buffers: $synth_buffers, $kept_buffers left after remove_buffers"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area grows from the synthesized netlist to the placed database by the
# scan swap, taps, port buffers and repair. The factor is measured on the
# latest placement (run1: 16,643 um2 placed from 14,737 um2) and is
# fixed with the outline at RTL freeze.
set cell_growth    1.13
set utilization    0.54
set aspect         1.3
set margin         1.08
set row_height     0.27
set site_width     0.054

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]

# Die at 1.3:1, core inside a margin of four rows on every side
set quad_b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set quad_c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect * $quad_c)) / (2.0 * $aspect)}]
set sized_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set sized_width  [expr {round($core_target / $sized_height / $site_width) * $site_width}]

# The outline was fixed at RTL freeze from that netlist and does not follow
# later netlists. The rule above is kept to show how far the netlist has
# moved from it.
set core_width  240.084
set core_height 184.410
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]
puts [format "FLOORPLAN sizing rule gives a core of %.3f x %.3f um, the frozen core is %.3f x %.3f um" \
    $sized_width $sized_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
source flow/scripts/settings.tcl
read_constraints

puts [format "FLOORPLAN cell_area_um2 %.1f macro_area_um2 %.1f cell_growth %.2f" $cell_area $macro_area $cell_growth]
puts [format "FLOORPLAN core_um %.3f x %.3f die_um %.3f x %.3f aspect %.3f" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Zone edges are those of the planned 197 x 151 um core, scaled to this one.
set scale_x [expr {$core_width / 197.0}]
set scale_y [expr {$core_height / 151.0}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro query $pattern matched [llength $found] instances"
    }
    return [lindex $found 0]
}

# Place in core coordinates, on the M4 track pitch so the macro pins sit on tracks
proc put_macro {pattern x y orientation} {
    global margin
    set inst [find_macro $pattern]
    set x [expr {floor(($margin + $x) / 0.054) * 0.054}]
    set y [expr {floor(($margin + $y) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return $inst
}

proc macro_size {pattern} {
    set master [[find_macro $pattern] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Scoreboards, stacked 3 um apart in their column, pins west towards ba_recon
lassign [macro_size *u_scoreboard_lnk6*] board_width board_height
set board_gap  3.0
set board_stack [expr {3.0 * $board_height + 2.0 * $board_gap}]
if {$board_stack > $core_height} {
    error "scoreboard stack of $board_stack um exceeds the core height of $core_height um"
}
set board_x [expr {126.0 * $scale_x}]
set board_y [expr {($core_height - $board_stack) / 2.0}]
foreach link {lnk2 lnk5 lnk6} {
    put_macro *u_scoreboard_${link}* $board_x $board_y R0
    set board_y [expr {$board_y + $board_height + $board_gap}]
}

# Retry pool and queue state against the north edge, pins facing each other
# across the retry_mgr channel
lassign [macro_size *u_pool*] pool_width pool_height
lassign [macro_size *u_queue_state*] state_width state_height
put_macro *u_pool* [expr {52.0 * $scale_x}] [expr {$core_height - $pool_height}] MY
put_macro *u_queue_state* [expr {88.0 * $scale_x - $state_width}] [expr {$core_height - $state_height}] R0

# Schedule tables, one per link band in the west centre, pins east
lassign [macro_size *u_sched_engine_lnk6*] table_width table_height
set band_height [expr {$core_height / 3.0}]
foreach link {lnk6 lnk5 lnk2} band {0 1 2} {
    set table_y [expr {$core_height - ($band + 0.5) * $band_height - $table_height / 2.0}]
    put_macro *u_sched_engine_${link}* [expr {22.0 * $scale_x}] $table_y MY
}

# The flow stops on a macro outside the core, off the grid or on another one
set core_box [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend placed_macros $inst
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spread the ports evenly between two points of one edge (plan coordinates),
# on the routing tracks of the edge's pin layer
proc place_edge_pins {edge ports from to} {
    global die_width die_height margin scale_x scale_y
    set count [llength $ports]
    if {$count == 0} {
        error "no ports for the $edge edge between $from and $to"
    }
    set scale [expr {$edge in {north south} ? $scale_x : $scale_y}]
    set start [expr {$margin + $from * $scale}]
    set step  [expr {$count > 1 ? ($to - $from) * $scale / ($count - 1) : 0.0}]
    if {$count > 1 && abs($step) < 0.096} {
        error "$count ports between $from and $to on the $edge edge are closer than two tracks"
    }
    set index 0
    foreach port $ports {
        set along [expr {$start + $index * $step}]
        set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
        switch $edge {
            north { place_pin -pin_name $port -layer M5 -location [list $along $die_height] -force_to_die_boundary }
            south { place_pin -pin_name $port -layer M5 -location [list $along 0] -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M4 -location [list $die_width $along] -force_to_die_boundary }
            west  { place_pin -pin_name $port -layer M4 -location [list 0 $along] -force_to_die_boundary }
        }
        incr index
    }
}

# Ports of one group in bus order, most significant bit first
proc port_group {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        if {![llength $matched]} {
            error "port query $pattern matched nothing"
        }
        lappend names {*}[lsort -dictionary -decreasing $matched]
    }
    return $names
}

# North: host descriptors in, retry descriptors out
place_edge_pins north [port_group desc_tdata* desc_tvalid desc_tready] 24.0 68.0
place_edge_pins north [port_group retry_data* retry_valid retry_ready] 72.0 108.0

# West, north to south: AXI4-Lite, quiet elements, forwarded clock and its reset
place_edge_pins west [port_group axil_*] 148.0 110.0
place_edge_pins west [port_group quiet6_*] 106.0 80.0
place_edge_pins west [port_group quiet5_*] 74.0 48.0
place_edge_pins west [port_group quiet2_*] 42.0 16.0
place_edge_pins west [port_group ctl_rst_n ctl_clk_out] 10.0 8.0

# East, north to south: lnk6, lnk5, lnk2, clock and reset in the middle of each band
foreach link {lnk6 lnk5 lnk2} top {148.0 97.7 47.3} {
    set ports [port_group ${link}_ba_* ${link}_clk ${link}_rst_n ${link}_mpdu_* ${link}_cut_*]
    place_edge_pins east $ports $top [expr {$top - 45.0}]
}

# South: clock at the west end, then reset and test controls
place_edge_pins south [port_group core_clk core_rst_n test_mode scan_en] 1.0 4.0

# Scan pairs in chain order, west to east, beside the slabs that they stitch
set scan_ports {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend scan_ports scan_in\[$chain\] scan_out\[$chain\]
}
place_edge_pins south $scan_ports 10.0 190.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut 2 um around every macro, which is its keep-out for cells
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, lower straps on M5 and M6, sparse M7, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the V6 spacing and, between M8 and
# M9, the kit's GDS wire rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across their M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Strap keep-out beside the lnk5 scoreboard
# The last M5 strap pair west of the lnk5 scoreboard's halo drops via stacks
# to the rails of every row, across the scoreboard's pin wires. Each routed
# build of the present floorplan left shorts or spacing violations with VDD
# or VSS there, 1.2 um below to 13.3 um above the scoreboard's lower edge,
# and rerouting only moved them along the strap. Cells are kept 0.5 um clear
# of the pair there, so that no pin competes with the via landings.
set board_box  [[find_macro *u_scoreboard_lnk5*] getBBox]
set strap_west [expr {$margin + 0.3}]
set pair_x     [expr {$strap_west + floor(([$board_box xMin] / double($dbu) - 2.0 - 0.432 - $strap_west) / 5.4) * 5.4}]
set board_low  [expr {[$board_box yMin] / double($dbu)}]
odb::dbBlockage_create $block \
    [expr {round(($pair_x - 0.5) * $dbu)}] [expr {round(($board_low - 5.0) * $dbu)}] \
    [expr {round(($pair_x + 0.932) * $dbu)}] [expr {round(($board_low + 20.0) * $dbu)}]
puts "Strap keep-out: x [format %.3f [expr {$pair_x - 0.5}]] to [format %.3f [expr {$pair_x + 0.932}]] um, y [format %.3f [expr {$board_low - 5.0}]] to [format %.3f [expr {$board_low + 20.0}]] um"

# The flow stops on a macro or tap that the grid does not reach
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build_dir/2_floorplan.odb
