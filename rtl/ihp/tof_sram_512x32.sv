// 512x32 memory with one read-write and one read port on the IHP two-port macro.
module tof_sram_512x32 (
  input  logic        clk,
  input  logic        enable0,
  input  logic        write0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        enable1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  // Port A reads only when it does not write, so no write-through, as on sky130.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable0),
    .A_WEN      (write0),
    .A_REN      (~write0),
    .A_ADDR     (address0),
    .A_DIN      (write_data0),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data0),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (enable1),
    .B_WEN      (1'b0),
    .B_REN      (1'b1),
    .B_ADDR     (address1),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data1),
    .B_BM       (32'd0),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
