# ----------------------------------------------------------------------------
# check_floorplan_m9.tcl
# Flow settings that let signals onto M8 and M9
# ----------------------------------------------------------------------------

# Deliberately wrong: M8 and M9 carry only the supplies, so
# scripts/check_floorplan.py must fail on this file
set_routing_layers -signal M2-M9 -clock M4-M9
