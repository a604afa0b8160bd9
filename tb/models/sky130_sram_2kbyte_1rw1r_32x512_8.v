`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg [DATA_WIDTH-1:0] dout0;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [DATA_WIDTH-1:0] dout1;
  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  // INPUT REGISTERS AT THE RISING EDGE

  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #(T_HOLD) dout0 = {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    #(T_HOLD) dout1 = {DATA_WIDTH{1'bx}};
  end

  // WRITE AND READS AT THE FALLING EDGE

  always @(negedge clk0) begin : MEM_WRITE0
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] = din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] = din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] = din0_reg[31:24];
    end
  end

  always @(negedge clk0) begin : MEM_READ0
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  // The macro does not define a read of the word that port 0 writes in the same cycle, so that read gives
  // unknown data here. Otherwise it would hang on the order of the two falling-edge blocks.
  always @(negedge clk1) begin : MEM_READ1
    if (!csb1_reg)
      dout1 <= #(DELAY) (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) ? {DATA_WIDTH{1'bx}} : mem[addr1_reg];
  end

  // PORT 0 WRITE INPUTS BETWEEN CLOCK EDGES
  // In a constants memory, web0, and csb0 and addr0 while web0 is low, may change only at a rising
  // clk0 edge, since a macro that sees them move inside its setup window can write any word. The
  // memories of the queues are left out: a core reset empties every queue slot.
  // With cells of no delay a change at an edge shares the edge's time step and may be seen before
  // the edge, so it is held as suspect and judged by the next edge of clk0. The check starts at the
  // first rising edge that finds web0 known, because the inputs follow initial values before it.
  // The scan flush leaves it out (SRAM_NO_PORT_CHECK), since with these change-triggered
  // blocks some flip-flops of its netlist took their neighbour's new value in simulation.
`ifndef SRAM_NO_PORT_CHECK
  reg         port_checked = 1'b0;
  reg         port_armed = 1'b0;
  reg         port_suspect = 1'b0;
  realtime    port_rise_at = -1.0;
  realtime    port_suspect_at;
  string      port_suspect_what;
  reg         port_suspect_csb;
  reg         port_suspect_web;
  reg [ADDR_WIDTH-1:0] port_suspect_addr;
  integer     port_failures = 0;
  string      port_path;

  initial begin
    port_path = $sformatf("%m");
    for (int i = 0; i + 11 <= port_path.len(); i++)
      if (port_path.substr(i, i + 10) == "u_constants")
        port_checked = 1'b1;
  end

  task port_moved(input string what);
    if (port_armed && $realtime != port_rise_at && !port_suspect) begin
      port_suspect = 1'b1;
      port_suspect_at = $realtime;
      port_suspect_what = what;
      port_suspect_csb = csb0;
      port_suspect_web = web0;
      port_suspect_addr = addr0;
    end
  endtask

  task port_judge(input realtime edge_at);
    if (port_suspect && port_suspect_at != edge_at) begin
      port_failures = port_failures + 1;
      if (port_failures <= 10)
        $display("BENCH FAIL %0s: port 0 %0s changes at %0.3f ns, %0.3f ns after the rising clk0 edge (now csb0 %b web0 %b addr0 %0d)",
                 port_path, port_suspect_what, port_suspect_at, port_suspect_at - port_rise_at, port_suspect_csb,
                 port_suspect_web, port_suspect_addr);
    end
    port_suspect = 1'b0;
  endtask

  always @(posedge clk0) begin
    port_judge($realtime);
    port_rise_at = $realtime;
    if (port_checked && (web0 === 1'b0 || web0 === 1'b1))
      port_armed = 1'b1;
  end

  always @(negedge clk0)
    port_judge(-1.0);

  always @(web0)
    port_moved("web0");

  always @(csb0 or addr0)
    if (web0 !== 1'b1)
      port_moved("csb0 or addr0");

  initial begin
    wait (port_failures > 0);
    #100;
    $fatal(1, "constants port 0 inputs change between clock edges");
  end
`endif

endmodule
