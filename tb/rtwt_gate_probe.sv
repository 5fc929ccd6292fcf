// ----------------------------------------------------------------------------
// rtwt_gate_probe.sv
// Edge counter bound into the regional clock gates
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rtwt_gate_probe
  import rtwt_tb_pkg::*;
(
  input logic GCLK
);

  int region = -1;

  initial begin
    region = gate_region($sformatf("%m"));
    if (region >= 0)
      gate_probes++;
  end

  always @(posedge GCLK)
    if (region >= 0)
      gate_edges[region]++;

endmodule

// The probe is bound to the gate cell, not to clk_gate, because the cell keeps
// its instance name in the flattened netlist of the mutant check
bind ICGx2_ASAP7_75t_L rtwt_gate_probe u_gate_probe (.GCLK(GCLK));
