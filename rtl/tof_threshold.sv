// Applies the result cases and the 1/beta window, and registers the trigger word.
module tof_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] threshold_low,
  input  logic [15:0] threshold_high,
  input  logic        divide_valid,
  input  logic [15:0] quotient,
  input  logic        nofit,
  input  logic        negative,
  input  logic        overflow,
  input  logic [3:0]  used,
  input  logic [7:0]  id,
  output logic [31:0] trigger_data,
  output logic        trigger_valid
);

  // RESULT CASES
  logic        range;
  logic        pass;
  logic [15:0] beta_inv;

  assign range    = ~nofit & (negative | overflow);
  assign beta_inv = (nofit | negative) ? 16'd0 : overflow ? 16'hFFFF : quotient;
  assign pass     = ~nofit & ~negative & ~overflow & (quotient >= threshold_low) & (quotient <= threshold_high);

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_valid <= 1'b0;
      trigger_data  <= 32'd0;
    end else begin
      trigger_valid <= divide_valid;
      trigger_data  <= divide_valid ? {1'b0, range, nofit, pass, used, beta_inv, id} : 32'd0;
    end
  end

endmodule
