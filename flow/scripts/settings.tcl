# ----------------------------------------------------------------------------
# settings.tcl
# Cell restrictions, wire RC and routing layers
# ----------------------------------------------------------------------------

# The platform's list less SDF*, so repair may size the swapped scan flops,
# plus DFFHQx4, which has no scan twin. The HB delay cells (caught by *xp*)
# are freed only for hold repair after the clock tree.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_dont_use $dont_use_cells

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Clocks are routed on M4 to M7, whose resistance is well below the
# platform's clock estimate of 51 ohm/um, so M5 stands for all of them
set_wire_rc -clock -layer M5

# Signals stay on M1 to M7, and M8 and M9 carry only the supplies
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every stage reads the flow SDC through this, and stops on a name in it that
# matches nothing
proc read_constraints {} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $::env(FLOW_SDC)} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        error $message
    }
    if {[regexp {\[WARNING STA-\d+\][^\n]*(not found|no valid objects)[^\n]*} $output unmatched]} {
        error "$::env(FLOW_SDC) names an object that does not exist: $unmatched"
    }
}

# The flow stops on an unconstrained endpoint or an unclocked register.
# check_setup also lists a forwarded clock's own port, which carries no data.
proc check_constraint_coverage {report_file} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $report_file

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set findings {}
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $clock_ports} {
            lappend findings $name
        }
    }
    close $report
    if {[llength $findings]} {
        error "check_setup: [llength $findings] unconstrained endpoints or unclocked registers, [lrange $findings 0 9]"
    }
}
