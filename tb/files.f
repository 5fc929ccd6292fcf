// ----------------------------------------------------------------------------
// files.f
// Testbench sources in compile order
// ----------------------------------------------------------------------------

tb/rtwt_tb_pkg.sv
tb/rtwt_scoreboard_pkg.sv
tb/rtwt_link_agent.sv
tb/pewaukee_rtwt_tb.sv
