# ----------------------------------------------------------------------------
# estimate_probe.tcl
# Global-route estimate with per-layer capacitance from the extraction
# ----------------------------------------------------------------------------

# Usage, from the project's root:
#   RC_PROJECT=1 RC_GLOBAL_ODB=5_global.odb RC_OUT=DIR PROBE_OUT=FILE.csv \
#   PROBE_LAYER_C="M2 0.1824 M3 0.1693 ..." FLOW_HOME=... FLOW_SDC=... \
#   openroad -no_init -exit scripts/estimate_probe.tcl
#
# The database's global routes are estimated twice, with the platform's RC
# and with each named layer's capacitance (fF/um) set as given, its
# resistance kept. Each endpoint of DIR/routed_endpoints.csv (written by
# rc_compare_routed.tcl) is timed on the second estimate, so that its slack
# can be set beside the extracted route's. PROBE_LAYER_C comes from
# scripts/rc_fit.py. The script fails on a malformed list, a layer that the
# platform does not set, or an endpoint without a setup path.

set rc_compare_procs_only 1
source [file join [file dirname [info script]] rc_compare_global.tcl]
set scene slow

foreach name {PROBE_LAYER_C PROBE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "estimate_probe: environment variable $name is not set"
    }
}
set layer_caps $::env(PROBE_LAYER_C)
if {[llength $layer_caps] % 2 || ![llength $layer_caps]} {
    error "estimate_probe: PROBE_LAYER_C is not a list of layers and capacitances: $layer_caps"
}
set endpoints {}
foreach row [read_csv [file join [out_dir] routed_endpoints.csv] {endpoint}] {
    lappend endpoints [dict get $row endpoint]
}

load_design [env_file RC_GLOBAL_ODB]
estimate_parasitics -global_routing
puts "PROBE platform RC"
report_worst_slack -max
report_tns -max

set set_rc [file join $flow_home platforms/asap7/setRC.tcl]
set channel [open $set_rc]
set platform_text [read $channel]
close $channel
foreach {layer cap} $layer_caps {
    if {![string is double -strict $cap] || $cap <= 0} {
        error "estimate_probe: capacitance of $layer is not a positive number: $cap"
    }
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+)" $platform_text -> res]} {
        error "estimate_probe: $set_rc sets no resistance for $layer"
    }
    set_layer_rc -layer $layer -resistance $res -capacitance $cap
    puts "PROBE $layer capacitance $cap fF/um, resistance $res"
}
estimate_parasitics -global_routing
puts "PROBE corrected RC"
report_worst_slack -max
report_tns -max

set out [open $::env(PROBE_OUT) w]
puts $out "endpoint,slack_ps"
foreach endpoint $endpoints {
    set worst ""
    foreach path_end [find_timing_paths -to [lookup_pin $endpoint] -path_delay max -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < $worst} {
            set worst [$path_end slack]
        }
    }
    if {$worst eq ""} {
        close $out
        error "estimate_probe: endpoint $endpoint has no setup path"
    }
    puts $out "$endpoint,[ps $worst]"
}
close $out
