# ----------------------------------------------------------------------------
# flow.sdc
# Functional constraints for the flow, scan enable left free
# ----------------------------------------------------------------------------

source flow/sdc/func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Left free, so repair builds its tree and shift paths keep their checks. It
# switches only in shift, where every domain runs from core_clk at 5000 ps.
unset_case_analysis [get_ports scan_en]

# Bound as in shift instead of by the functional clocks, whose link edges
# would set it an arbitrary requirement. Of 3000 ps, the functional input
# delay takes 500, which leaves 2500 ps for its tree. Shift allows about 2790
# (5000 less the 2000 ps budget, 150 ps uncertainty and the SE setup).
set_max_delay 3000 -from [get_ports scan_en]

# Its hold is judged in shift, where every register is on core_clk
set_false_path -hold -from [get_ports scan_en]
