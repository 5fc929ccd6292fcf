# ----------------------------------------------------------------------------
# pewaukee_rtwt.toml
# Sign-off configuration of the pewaukee_rtwt block
# ----------------------------------------------------------------------------

include = "signoff/pewaukee_rtwt.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------------
# Ports without logic
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "every response is OKAY or SLVERR, so bit 0 is zero"

[[allow]]
what   = "constant_output"
names  = ["lnk6_cut_data[15]", "lnk6_cut_data[14]", "lnk6_cut_data[13]", "lnk6_cut_data[12]",
          "lnk5_cut_data[15]", "lnk5_cut_data[14]", "lnk5_cut_data[13]", "lnk5_cut_data[12]",
          "lnk2_cut_data[15]", "lnk2_cut_data[14]", "lnk2_cut_data[13]", "lnk2_cut_data[12]"]
reason = "bits 15 to 12 of the cut value are zero by the interface"

[[allow]]
what   = "constant_output"
names  = ["quiet6_data[15]", "quiet6_data[14]", "quiet5_data[15]", "quiet5_data[14]",
          "quiet2_data[15]", "quiet2_data[14]"]
reason = "the quiet period is the SP interval (at most 65,535 us) over a beacon interval of at least 1 TU, so it is below 64"

[[allow]]
what   = "constant_output"
names  = ["quiet6_data[31]", "quiet6_data[30]", "quiet6_data[29]", "quiet6_data[28]", "quiet6_data[27]",
          "quiet6_data[26]", "quiet6_data[25]", "quiet6_data[24]", "quiet6_data[23]",
          "quiet5_data[31]", "quiet5_data[30]", "quiet5_data[29]", "quiet5_data[28]", "quiet5_data[27]",
          "quiet5_data[26]", "quiet5_data[25]", "quiet5_data[24]", "quiet5_data[23]",
          "quiet2_data[31]", "quiet2_data[30]", "quiet2_data[29]", "quiet2_data[28]", "quiet2_data[27]",
          "quiet2_data[26]", "quiet2_data[25]", "quiet2_data[24]", "quiet2_data[23]"]
reason = "the quiet duration in TU is a 16-bit SP duration in us over 1024, so it fits in bits 22 to 16"

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[1]", "axil_awaddr[0]", "axil_araddr[1]", "axil_araddr[0]"]
reason = "registers are 32-bit words, and address bits 1 and 0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["desc_tdata[95]", "desc_tdata[94]", "desc_tdata[93]", "desc_tdata[92]", "desc_tdata[91]", "desc_tdata[90]",
          "desc_tdata[89]", "desc_tdata[88]", "desc_tdata[87]", "desc_tdata[86]", "desc_tdata[85]", "desc_tdata[84]",
          "desc_tdata[83]", "desc_tdata[82]", "desc_tdata[81]", "desc_tdata[80]", "desc_tdata[79]", "desc_tdata[78]",
          "desc_tdata[77]", "desc_tdata[76]", "desc_tdata[75]", "desc_tdata[74]", "desc_tdata[73]", "desc_tdata[72]",
          "desc_tdata[71]", "desc_tdata[70]", "desc_tdata[69]", "desc_tdata[68]", "desc_tdata[67]", "desc_tdata[66]",
          "desc_tdata[65]", "desc_tdata[64]", "desc_tdata[114]"]
reason = "no descriptor operation defines these bits, so they are ignored"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# The main bench with a probe bound into the gate cells, and the 410 us MARK
# counter run, which is too long to repeat on the netlists
[[extra_bench]]
top       = "pewaukee_rtwt_tb"
files     = ["sim/asap7_cells.sv", "tb/rtwt_tb_pkg.sv", "tb/rtwt_scoreboard_pkg.sv",
             "tb/rtwt_link_agent.sv", "tb/pewaukee_rtwt_tb.sv", "tb/rtwt_gate_probe.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=gate_idle", "+test=mark_carry"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_cdc_*.event_write_gray", "u_link_cdc_*.event_read_gray",
          "u_link_cdc_*.beat_write_gray", "u_link_cdc_*.beat_read_gray",
          "u_link_cdc_*.cut_write_gray", "u_link_cdc_*.cut_read_gray",
          "u_link_cdc_*.ends_done_gray",
          "u_link_cdc_*.core_request_state[1]", "u_link_cdc_*.core_answer_state[1]",
          "u_link_cdc_*.link_request_state[1]", "u_link_cdc_*.link_answer_state[1]"]
reason = "Gray-coded FIFO pointers, the Gray-coded count of finished ENDs and the levels of the reset handshake, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n", "lnk6_rst_n", "lnk5_rst_n", "lnk2_rst_n"]
reason = "each reset is asserted at once and released through the two-flop reset synchronizer of its domain"

[[crossing]]
scheme = "reset"
from   = ["rst_cdc_lnk6_n", "rst_cdc_lnk5_n", "rst_cdc_lnk2_n", "u_clk_rst.u_rst_core.stage2",
          "u_clk_rst.u_rst_lnk6.stage2", "u_clk_rst.u_rst_lnk5.stage2", "u_clk_rst.u_rst_lnk2.stage2"]
reason = "the reset of each side of a link crossing reaches the other side through a synchronizer, which starts the reset handshake. The core reset synchronizer's output asserts the link side's clear, and the crossing's own copy releases it"

[[crossing]]
scheme = "qualified"
from   = ["u_link_cdc_*.event_store", "u_link_cdc_*.beat_store", "u_link_cdc_*.cut_store"]
reason = "FIFO words, read only below the synchronized write pointer and written at least one pointer update before it"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/pewaukee_rtwt.lef"
built     = "build/flow/views/pewaukee_rtwt.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/flow/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/flow/views/*.sdc"
