# ----------------------------------------------------------------------------
# scan_swap.tcl
# Swap plain flops for scan flops by odb
# ----------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)

source flow/scripts/libraries.tcl
read_db $build_dir/2_floorplan.odb
source flow/scripts/settings.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# scan_replace crashes on ASAP7, and SDFH has two pins more than DFFHQN, so
# swapMaster refuses it. Each flop is rebuilt on the scan master instead.
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizers (sync_2ff as u_sync_*, rst_sync as u_rst_*) and the clock
# divider stay plain flops
set plain_patterns {*u_sync_* u_clk_rst.u_rst_* u_clk_rst.u_div.*}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        continue
    }
    set plain 0
    foreach pattern $plain_patterns {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain} {
        incr kept
        continue
    }

    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] ${name}.scan_swap]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

puts "SCAN swapped $swapped flops to SDFHx1, kept $kept synchronizer and divider flops plain"
if {$swapped == 0} {
    error "no flop was swapped"
}

write_db $build_dir/2_scan.odb
