// 512x32 memory with one read-write and one read port on the sky130 OpenRAM macro.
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

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (~enable0),
    .web0  (~write0),
    .wmask0(4'hF),
    .addr0 (address0),
    .din0  (write_data0),
    .dout0 (read_data0),
    .clk1  (clk),
    .csb1  (~enable1),
    .addr1 (address1),
    .dout1 (read_data1)
  );

endmodule
