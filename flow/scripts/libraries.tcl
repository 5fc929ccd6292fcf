# ----------------------------------------------------------------------------
# libraries.tcl
# Corners, Liberty, wire RC and cell restrictions
# ----------------------------------------------------------------------------

set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set sram_macros  {fakeram7_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Kit Liberty notes: arcs that one corner's file has and the other lacks, and
# timing groups on output pins. The SRAM views repeat for the second corner.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

# The slow corner reads first, so it sets the session's units (ps, fF).
# FLOW_CORNER loads one corner alone, for the timing views.
set corner_tags {slow SS fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
    set corner_tags [list $::env(FLOW_CORNER) [dict get $corner_tags $::env(FLOW_CORNER)]]
}
define_corners {*}[dict keys $corner_tags]

foreach {corner tag} $corner_tags {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }

    # The SRAMs have one typical view, read at both corners and derated in the SDC
    foreach macro $sram_macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
