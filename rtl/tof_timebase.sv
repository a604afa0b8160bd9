// Run flag, fit phase and age ticks, all counted from cycle 0 after the core reset.
module tof_timebase (
  input  logic       clk,
  input  logic       rst_n,
  output logic       run_next,
  output logic       run,
  output logic [1:0] phase,
  output logic       age_tick,
  output logic       pending_tick
);

  logic [6:0] count;  // t mod 128

  // run_next is the D input of run. Every user registers it in a flip-flop cleared by the same
  // reset, so the constant behaves as rst_n there and keeps the reset net out of data paths.
  assign run_next = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      count <= '0;
      age_tick <= 1'b0;
      pending_tick <= 1'b0;
    end else begin
      run <= 1'b1;
      if (run)
        count <= count + 7'd1;
      age_tick <= (count[5:0] == 6'd62);
      pending_tick <= (count == 7'd126);
    end
  end

  assign phase = count[1:0];

endmodule
