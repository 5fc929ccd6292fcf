# ----------------------------------------------------------------------------
# slew_split.tcl
# Slew splits on an extracted, routed database, for the ECO's third round
# (eco_skew.tcl) and the slew passes after it (eco_slew.tcl)
# ----------------------------------------------------------------------------

# The sign-off limit on every pin, in ps, at every corner
set slew_limit 320.0

# Input pins over slew_select at any corner loaded in the session. Each net
# that has one has its loads over slew_goal at any corner moved onto a
# BUFx4f of the driver's threshold voltage at their centroid (halfway from
# the driver to it when every load is over the goal); the driver
# keeps its master and sees the buffer's input where they were. The wire's
# resistance, not the driver, sets the slew of such loads (run31: net5661's
# far loads at up to 365 ps with 19 ps at its driver). One line a net goes to
# the edit file for eco_apply.tcl. Returns the number of nets split.
proc slew_split {edit_file slew_select slew_goal} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set_max_transition $slew_select [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_text [sta::redirect_string_end]
    set split_nets [dict create]
    set splits 0
    foreach line [split $slew_text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            if {[string match "*VIOLATED*" $line]} {
                error "slew_split: slew report line not understood: $line"
            }
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            # A port of the block: its slew is the port budget's, not a net's
            if {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $name]]] == 1} {
                puts "ECO slew: port $name, left"
                continue
            }
            error "slew_split: no single pin $name"
        }
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[dict exists $split_nets $net_name]} {
            continue
        }
        dict set split_nets $net_name 1
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "ECO slew: [get_full_name $pin] has no single cell driver, left"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
            puts "ECO slew: driver [$inst getName] of $net_name is a $master, left"
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set far {}
        set sum_x 0.0
        set sum_y 0.0
        set worst 0.0
        foreach load $loads {
            set slew [get_property $load slew_max]
            if {$slew > $slew_goal} {
                lappend far [get_full_name $load]
                lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                set worst [expr {max($worst, $slew)}]
            }
        }
        set buffer BUFx4f_ASAP7_75t_$vt
        set x [expr {$sum_x / [llength $far] / $dbu}]
        set y [expr {$sum_y / [llength $far] / $dbu}]
        # With every load over the goal, the driver's side of the net is
        # what is slow (a weak driver or one long wire), and a buffer at the
        # loads would leave that wire on the driver: it goes halfway instead
        if {[llength $far] == [llength $loads]} {
            lassign [$inst getLocation] driver_x driver_y
            set x [expr {($x + $driver_x / double($dbu)) / 2.0}]
            set y [expr {($y + $driver_y / double($dbu)) / 2.0}]
        }
        puts [format "ECO slew: %d of %d loads of %s, up to %.1f ps, split onto %s at (%.2f, %.2f) um; driver %s stays %s" \
                  [llength $far] [llength $loads] $net_name $worst $buffer $x $y [$inst getName] $master]
        puts $edit_file [format "split %s %s %s %.3f %.3f %s" [$inst getName] $master $buffer $x $y [join $far " "]]
        incr splits
    }
    puts "ECO slew splits: $splits"
    return $splits
}

# Pins over the limit at any corner loaded in the session, and the worst
proc slew_over_limit {} {
    set_max_transition $::slew_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_text [sta::redirect_string_end]
    set count 0
    set worst 0.0
    foreach line [split $slew_text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
            incr count
            set worst [expr {max($worst, $slew)}]
        } elseif {[string match "*VIOLATED*" $line]} {
            error "slew_over_limit: slew report line not understood: $line"
        }
    }
    return [list $count $worst]
}
