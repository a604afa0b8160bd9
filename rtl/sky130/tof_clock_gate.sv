// Integrated clock gate of the sky130 kit with scan enable.
module tof_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .GCLK(gated_clk),
    .SCE (test_enable),
    .GATE(enable),
    .CLK (clk)
  );

endmodule
