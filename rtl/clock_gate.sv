// Integrated clock gate, open while enable or test_mode is high
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The kit cell is instantiated rather than modelled here, so that simulation
  // keeps its latch closed across the rising edge as the silicon does.
  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
