// ----------------------------------------------------------------------------
// files.f
// Simulation models of kit cells and SRAM macros
// ----------------------------------------------------------------------------

sim/asap7_cells.sv
sim/fakeram7_128x64.sv
sim/fakeram7_64x256.sv
sim/fakeram_256x64.sv
sim/fakeram7_256x32.sv
