// Carries the readout event bus across the core in two register stages.
module tof_event_bus
  import puffin_tof_pkg::*;
(
  input  logic                       clk,
  input  logic [EVENT_BUS_WIDTH-1:0] bus_in,
  output logic [EVENT_BUS_WIDTH-1:0] bus_out
);

  logic [EVENT_BUS_WIDTH-1:0] stage1_q;
  logic [EVENT_BUS_WIDTH-1:0] stage2_q;

  // Neither stage has an enable or a reset, so a core reset never drops a bus word.
  always_ff @(posedge clk) begin
    stage1_q <= bus_in;
    stage2_q <= stage1_q;
  end

  assign bus_out = stage2_q;

endmodule
